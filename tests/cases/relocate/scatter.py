# ============================================================================
# scatter.py
# Reset copy of the relocation check moved to a far corner
# ============================================================================

# Runs before flow/relocate.py, as the placer might have left the copy.
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name.startswith("rst_copy"):
        ctx.unbindBel(cell.bel)
        ctx.bindBel("X110/Y80/SLICEA.FF0", cell, STRENGTH_WEAK)
        print(f"scatter: {name} moved to X110/Y80/SLICEA.FF0", flush=True)
