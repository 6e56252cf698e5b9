#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

# Cells of the SRAM layouts that the kit ships empty on purpose.
EMPTY_ALLOWED = re.compile(
    r"^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
)

# cut layers, by the kit's layer numbers
VIA_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="pta")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    sram = os.path.join(kit, "libs.ref", "sg13g2_sram")

    design = open(arguments.def_file).read()
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", design)))

    # LEF views as the flow read them, with absolute paths, so that the
    # reader finds them whatever folder the DEF is in.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [
        os.path.join(platform, "sg13g2_tech.lef"),
        os.path.join(platform, "sg13g2_stdcell.lef"),
    ] + [os.path.join(sram, "lef", macro + ".lef") for macro in macros]
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_index = layout.cell(arguments.top).cell_index()

    # Cell abstracts are emptied and filled again from the kit's layouts.
    # Vias that the DEF places are cells of their own and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    layout.read(os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    for macro in macros:
        layout.read(os.path.join(sram, "gds", macro + ".gds"))

    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"error: cell {cell.name} has no layout")
            errors += 1

    # The router's vias come from the technology LEF, while the grid's vias are
    # defined in the DEF. A LEF that the reader missed leaves the first kind
    # empty, with a warning only.
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", design, re.S | re.M)
    grid_vias = set(re.findall(r"^\s*- (\S+)", section.group(1), re.M)) if section else set()
    cuts = dict.fromkeys(VIA_LAYERS, 0)
    for instance in top.each_inst():
        cell = output.cell(instance.cell_index)
        if not cell.name.startswith("VIA_") or cell.name[4:] in grid_vias:
            continue
        for name, number in VIA_LAYERS.items():
            layer = output.find_layer(number, 0)
            if layer is not None:
                cuts[name] += instance.size() * cell.shapes(layer).size()
    for name, count in cuts.items():
        print(f"{name} cuts of the signal routing: {count}")
        if count == 0 and name != "TopVia1":
            print(f"error: the signal routing has no {name} cuts")
            errors += 1

    if errors:
        return 1
    output.write(arguments.gds_file)
    print(f"wrote {arguments.gds_file}, {os.path.getsize(arguments.gds_file) / 1e6:.1f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
