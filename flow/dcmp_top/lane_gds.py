# ============================================================================
# lane_gds.py : the lane's GDS prepared for the top's merge
# ============================================================================

# The merge adds the shapes of every cell that it reads to the cell of that
# name, so the kit's cells, which the kit's GDS brings, are emptied here, and
# the lane's via cells take the lane's name in front, apart from the top's.
# Run by KLayout with in_file, out_file and design_name given (-rd).
import pya

layout = pya.Layout()
layout.read(in_file)  # noqa: F821

for cell in layout.each_cell():
    if cell.name == design_name:  # noqa: F821
        continue
    if "_ASAP7_75t_" in cell.name:
        cell.clear()
    elif cell.name.startswith("VIA_"):
        cell.name = design_name + "_" + cell.name  # noqa: F821

layout.write(out_file)  # noqa: F821
