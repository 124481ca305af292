# ==============================================================================
# scamander_l4.toml
# Sign-off configuration of the scamander_l4 level
# ==============================================================================

include  = ["signoff/scamander_l4.limits.toml", "signoff/block.toml"]
design   = "designs/scamander_l4.json"
patience = 4

# The flow's build folder, which a run may move with -D flow=PATH
[vars]
flow = "build/scamander_l4/flow"

[files]
synth = "$flow/results/asap7/scamander_l4/base/1_2_yosys.v"
odb   = "$flow/results/asap7/scamander_l4/base/6_final.odb"
gds   = "$flow/results/asap7/scamander_l4/base/6_final.gds"

# ------------------------------------------------------------------------------
# Supply sources
# ------------------------------------------------------------------------------

# Flip-chip bumps of 16 um on a 50 um pitch for each rail. VDD and VSS are
# interleaved as a checkerboard, each rail on its own 50 um grid and the VSS
# grid offset by 25 um in x and y. M9 pairs are on a 10 um pitch, so every
# pad covers two M9 straps of its rail. A bump is fed at points 4 um apart
# along each of them, within the pad.
# VDD bumps are centred at x = 14.96 + 50i and y = 35, 85 um.
# VSS bumps are centred at x = 39.96 + 50i and y = 10, 60, 110 um.
# The lattice is the block's, on the derivative's die.
[power]
# Written by scripts/bump_sources.py; edit the script, not this block.
sources.VDD = [
    ["M9",    8.96,   27.00], ["M9",    8.96,   31.00], ["M9",    8.96,   35.00], ["M9",    8.96,   39.00], ["M9",    8.96,   43.00],
    ["M9",   18.96,   27.00], ["M9",   18.96,   31.00], ["M9",   18.96,   35.00], ["M9",   18.96,   39.00], ["M9",   18.96,   43.00],
    ["M9",   58.96,   27.00], ["M9",   58.96,   31.00], ["M9",   58.96,   35.00], ["M9",   58.96,   39.00], ["M9",   58.96,   43.00],
    ["M9",   68.96,   27.00], ["M9",   68.96,   31.00], ["M9",   68.96,   35.00], ["M9",   68.96,   39.00], ["M9",   68.96,   43.00],
    ["M9",  108.96,   27.00], ["M9",  108.96,   31.00], ["M9",  108.96,   35.00], ["M9",  108.96,   39.00], ["M9",  108.96,   43.00],
    ["M9",  118.96,   27.00], ["M9",  118.96,   31.00], ["M9",  118.96,   35.00], ["M9",  118.96,   39.00], ["M9",  118.96,   43.00],
    ["M9",  158.96,   27.00], ["M9",  158.96,   31.00], ["M9",  158.96,   35.00], ["M9",  158.96,   39.00], ["M9",  158.96,   43.00],
    ["M9",  168.96,   27.00], ["M9",  168.96,   31.00], ["M9",  168.96,   35.00], ["M9",  168.96,   39.00], ["M9",  168.96,   43.00],
    ["M9",  208.96,   27.00], ["M9",  208.96,   31.00], ["M9",  208.96,   35.00], ["M9",  208.96,   39.00], ["M9",  208.96,   43.00],
    ["M9",  218.96,   27.00], ["M9",  218.96,   31.00], ["M9",  218.96,   35.00], ["M9",  218.96,   39.00], ["M9",  218.96,   43.00],
    ["M9",    8.96,   77.00], ["M9",    8.96,   81.00], ["M9",    8.96,   85.00], ["M9",    8.96,   89.00], ["M9",    8.96,   93.00],
    ["M9",   18.96,   77.00], ["M9",   18.96,   81.00], ["M9",   18.96,   85.00], ["M9",   18.96,   89.00], ["M9",   18.96,   93.00],
    ["M9",   58.96,   77.00], ["M9",   58.96,   81.00], ["M9",   58.96,   85.00], ["M9",   58.96,   89.00], ["M9",   58.96,   93.00],
    ["M9",   68.96,   77.00], ["M9",   68.96,   81.00], ["M9",   68.96,   85.00], ["M9",   68.96,   89.00], ["M9",   68.96,   93.00],
    ["M9",  108.96,   77.00], ["M9",  108.96,   81.00], ["M9",  108.96,   85.00], ["M9",  108.96,   89.00], ["M9",  108.96,   93.00],
    ["M9",  118.96,   77.00], ["M9",  118.96,   81.00], ["M9",  118.96,   85.00], ["M9",  118.96,   89.00], ["M9",  118.96,   93.00],
    ["M9",  158.96,   77.00], ["M9",  158.96,   81.00], ["M9",  158.96,   85.00], ["M9",  158.96,   89.00], ["M9",  158.96,   93.00],
    ["M9",  168.96,   77.00], ["M9",  168.96,   81.00], ["M9",  168.96,   85.00], ["M9",  168.96,   89.00], ["M9",  168.96,   93.00],
    ["M9",  208.96,   77.00], ["M9",  208.96,   81.00], ["M9",  208.96,   85.00], ["M9",  208.96,   89.00], ["M9",  208.96,   93.00],
    ["M9",  218.96,   77.00], ["M9",  218.96,   81.00], ["M9",  218.96,   85.00], ["M9",  218.96,   89.00], ["M9",  218.96,   93.00],
]
sources.VSS = [
    ["M9",   36.16,    6.00], ["M9",   36.16,   10.00], ["M9",   36.16,   14.00], ["M9",   36.16,   18.00],
    ["M9",   46.16,    6.00], ["M9",   46.16,   10.00], ["M9",   46.16,   14.00], ["M9",   46.16,   18.00],
    ["M9",   86.16,    6.00], ["M9",   86.16,   10.00], ["M9",   86.16,   14.00], ["M9",   86.16,   18.00],
    ["M9",   96.16,    6.00], ["M9",   96.16,   10.00], ["M9",   96.16,   14.00], ["M9",   96.16,   18.00],
    ["M9",  136.16,    6.00], ["M9",  136.16,   10.00], ["M9",  136.16,   14.00], ["M9",  136.16,   18.00],
    ["M9",  146.16,    6.00], ["M9",  146.16,   10.00], ["M9",  146.16,   14.00], ["M9",  146.16,   18.00],
    ["M9",  186.16,    6.00], ["M9",  186.16,   10.00], ["M9",  186.16,   14.00], ["M9",  186.16,   18.00],
    ["M9",  196.16,    6.00], ["M9",  196.16,   10.00], ["M9",  196.16,   14.00], ["M9",  196.16,   18.00],
    ["M9",  236.16,    6.00], ["M9",  236.16,   10.00], ["M9",  236.16,   14.00], ["M9",  236.16,   18.00],
    ["M9",  246.16,    6.00], ["M9",  246.16,   10.00], ["M9",  246.16,   14.00], ["M9",  246.16,   18.00],
    ["M9",   36.16,   52.00], ["M9",   36.16,   56.00], ["M9",   36.16,   60.00], ["M9",   36.16,   64.00], ["M9",   36.16,   68.00],
    ["M9",   46.16,   52.00], ["M9",   46.16,   56.00], ["M9",   46.16,   60.00], ["M9",   46.16,   64.00], ["M9",   46.16,   68.00],
    ["M9",   86.16,   52.00], ["M9",   86.16,   56.00], ["M9",   86.16,   60.00], ["M9",   86.16,   64.00], ["M9",   86.16,   68.00],
    ["M9",   96.16,   52.00], ["M9",   96.16,   56.00], ["M9",   96.16,   60.00], ["M9",   96.16,   64.00], ["M9",   96.16,   68.00],
    ["M9",  136.16,   52.00], ["M9",  136.16,   56.00], ["M9",  136.16,   60.00], ["M9",  136.16,   64.00], ["M9",  136.16,   68.00],
    ["M9",  146.16,   52.00], ["M9",  146.16,   56.00], ["M9",  146.16,   60.00], ["M9",  146.16,   64.00], ["M9",  146.16,   68.00],
    ["M9",  186.16,   52.00], ["M9",  186.16,   56.00], ["M9",  186.16,   60.00], ["M9",  186.16,   64.00], ["M9",  186.16,   68.00],
    ["M9",  196.16,   52.00], ["M9",  196.16,   56.00], ["M9",  196.16,   60.00], ["M9",  196.16,   64.00], ["M9",  196.16,   68.00],
    ["M9",  236.16,   52.00], ["M9",  236.16,   56.00], ["M9",  236.16,   60.00], ["M9",  236.16,   64.00], ["M9",  236.16,   68.00],
    ["M9",  246.16,   52.00], ["M9",  246.16,   56.00], ["M9",  246.16,   60.00], ["M9",  246.16,   64.00], ["M9",  246.16,   68.00],
    ["M9",   36.16,  102.00], ["M9",   36.16,  106.00], ["M9",   36.16,  110.00], ["M9",   36.16,  114.00], ["M9",   36.16,  118.00],
    ["M9",   46.16,  102.00], ["M9",   46.16,  106.00], ["M9",   46.16,  110.00], ["M9",   46.16,  114.00], ["M9",   46.16,  118.00],
    ["M9",   86.16,  102.00], ["M9",   86.16,  106.00], ["M9",   86.16,  110.00], ["M9",   86.16,  114.00], ["M9",   86.16,  118.00],
    ["M9",   96.16,  102.00], ["M9",   96.16,  106.00], ["M9",   96.16,  110.00], ["M9",   96.16,  114.00], ["M9",   96.16,  118.00],
    ["M9",  136.16,  102.00], ["M9",  136.16,  106.00], ["M9",  136.16,  110.00], ["M9",  136.16,  114.00], ["M9",  136.16,  118.00],
    ["M9",  146.16,  102.00], ["M9",  146.16,  106.00], ["M9",  146.16,  110.00], ["M9",  146.16,  114.00], ["M9",  146.16,  118.00],
    ["M9",  186.16,  102.00], ["M9",  186.16,  106.00], ["M9",  186.16,  110.00], ["M9",  186.16,  114.00], ["M9",  186.16,  118.00],
    ["M9",  196.16,  102.00], ["M9",  196.16,  106.00], ["M9",  196.16,  110.00], ["M9",  196.16,  114.00], ["M9",  196.16,  118.00],
    ["M9",  236.16,  102.00], ["M9",  236.16,  106.00], ["M9",  236.16,  110.00], ["M9",  236.16,  114.00], ["M9",  236.16,  118.00],
    ["M9",  246.16,  102.00], ["M9",  246.16,  106.00], ["M9",  246.16,  110.00], ["M9",  246.16,  114.00], ["M9",  246.16,  118.00],
]
