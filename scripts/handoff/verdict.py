# ==============================================================================
# verdict.py
# Result lines shared by the hand-off checks
# ==============================================================================

failures = []


def ok(message):
    print(f"ok    {message}")


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def check(condition, message, detail=""):
    if condition:
        ok(message)
    else:
        fail(f"{message}{': ' + detail if detail else ''}")
    return condition


def listed(names, count=6):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more
