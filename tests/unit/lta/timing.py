# ============================================================================
# timing.py
# Clocks and bank 1 sites for the unit timing run
# ============================================================================

ctx.addClock("sys_clk", 167)

# Bank 1 pins in column order, less A24 which takes the 25 MHz oscillator.
# The board pin plan decides the real order.
sites = ["E13", "E14", "D13", "D14", "C13", "C14", "B13", "B14", "A14", "A15",
         "D16", "E16", "B16", "C16", "A16", "A17", "B17", "C17", "D17", "E17",
         "C18", "D18", "E19", "D19", "C19", "B19", "A18", "A19", "A21", "A22",
         "B21", "C21", "D21", "E21", "C22", "D22", "A23", "B23", "A25"]

pads = (["pins.data_pins[%d].pad" % i for i in range(16)]
        + ["pins.control_pins[%d].out_pad" % i for i in range(22)]
        + ["pins.clock_pad"])

for pad, site in zip(pads, sites):
    ctx.cells[pad].setAttr("LOC", site)
