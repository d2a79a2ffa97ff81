import os
import subprocess
import pya

settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit_files.tcl")


def kit(*names):
    result = subprocess.run(["tclsh", settings, *names], capture_output=True, text=True, check=True)
    return result.stdout.split()


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = kit("tech_lef", "cell_lefs", "macro_lefs")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell that the DEF made from its LEF is replaced by its layout.
# The memories have no layout and stay as their abstracts.
replaced = 0
for gds in kit("cell_gds"):
    library = pya.Layout()
    library.read(gds)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced += 1

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.cell_index() != top.cell_index()]
print(f"merge: {replaced} cells replaced, {len(missing)} left empty: {missing[:8]}")
layout.write(gds_file)
