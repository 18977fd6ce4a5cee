# ============================================================================
# stream.py : GDS from the final DEF and the kit's cell layouts
# ============================================================================

import sys

import pya


def stream(def_path, top_name, map_path, lefs, layouts, out_path):
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = map_path
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001

    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        return [f"no cell {top_name} in {def_path}"]

    # Cell views from the DEF's LEF are replaced by the kit's layouts; vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    # Every cell that the DEF places needs a layout; cells inside the kit's layouts may be empty.
    errors = []
    result_top = result.cell(top_name)
    for index in result_top.each_child_cell():
        cell = result.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            errors.append(f"cell {cell.name} has no layout")
    for cell in result.each_cell():
        if cell.name != top_name and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed under {top_name}")
    result.write(out_path)
    return errors


problems = stream(def_file, top_cell, layer_map, lef_files.split(), gds_files.split(), out_file)  # noqa: F821
for problem in problems:
    print(f"stream: {problem}")
sys.exit(1 if problems else 0)
