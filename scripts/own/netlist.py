# =============================================================================
# netlist.py
# Flat gate-level netlist reader for the own checks
# =============================================================================

import re
from pathlib import Path

OUTPUT_PINS       = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

NET               = r"(\{[^}]*\}|\\\S+|[^\s(){},]+)"
PIN_PATTERN       = re.compile(r"\.(\w+)\(\s*" + NET + r"?\s*\)")
INSTANCE_PATTERN  = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
ASSIGN_PATTERN    = re.compile(r"\s*assign\s+" + NET + r"\s*=\s*" + NET + r"\s*$")
DECLARATIONS      = ("module", "endmodule", "input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, master, pins, statement):
        self.name = name
        self.master = master
        self.pins = pins
        self.statement = statement


class Netlist:
    """Instances, with the loads and driver of every net.

    An assign joins two names into one net, and the port name is kept.
    """

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"no netlist at {self.path}")
        self.statements = self.path.read_text().split(";")
        self.instances = {}
        self.alias = {}

        for index, statement in enumerate(self.statements):
            text = statement.strip()
            if not text or text.split()[0] in DECLARATIONS:
                continue
            assign = ASSIGN_PATTERN.match(statement)
            if assign:
                self.alias[assign.group(2).strip()] = assign.group(1).strip()
                continue
            instance = INSTANCE_PATTERN.match(statement)
            if not instance:
                raise NetlistError(f"{self.path}: cannot read statement {index}: {text[:80]}")
            master, name, body = instance.groups()
            pins = {pin: net.strip() for pin, net in PIN_PATTERN.findall(body) if net}
            self.instances[name] = Instance(name, master, pins, index)

        if not self.instances:
            raise NetlistError(f"{self.path} holds no instances")

        self.loads = {}
        self.drivers = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                net = self.net(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def net(self, name):
        return self.alias.get(name, name)

    def load_pins(self, net):
        return self.loads.get(self.net(net), [])

    def driver(self, net):
        return self.drivers.get(self.net(net), (None, None))

    # -------------------------------------------------------------------------
    # Rewriting
    # -------------------------------------------------------------------------

    def connect(self, instance, pin, net):
        """Reconnect one pin of an instance in the statement text."""
        statement = self.statements[instance.statement]
        pattern = re.compile(r"(\." + pin + r"\(\s*)" + NET + r"(\s*\))")
        statement, count = pattern.subn(lambda match: match.group(1) + net + " " + match.group(3), statement)
        if count != 1:
            raise NetlistError(f"{instance.name} has no pin {pin}")
        self.statements[instance.statement] = statement
        instance.pins[pin] = net

    def add_statement(self, text):
        self.statements.insert(-1, "\n " + text)

    def write(self, path):
        Path(path).write_text(";".join(self.statements))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")
