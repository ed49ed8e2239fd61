#!/usr/bin/env python3
"""Streams the final DEF to GDS with the kit's cell layouts in place of their LEF views."""

import argparse
import os
import re
import sys

import klayout.db as db


def tcl_settings(path):
    """The plain 'set NAME VALUE' lines of the layout settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(home, "platforms", "asap7")
    settings = tcl_settings(args.settings)
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    macro_lefs = [os.path.join(platform, "lef", name)
                  for name in re.findall(r"\$platform/lef/(\S+?\.lef)", settings.get("macro_lefs", ""))]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    for path in [tech_lef] + cell_lefs + macro_lefs + cell_gds + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: {path} is missing")
    if not macro_lefs:
        sys.exit("gds_merge: the settings name no macro LEF")

    # The kit's layer map and reader options, with the LEF files given by
    # absolute path: the technology file's own paths count from the DEF's
    # folder, and vias go missing with only a warning where they don't
    # resolve.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [tech_lef] + cell_lefs + macro_lefs
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("gds_merge: the DEF gave no single top cell")

    # Standard cells: their LEF views make way for the kit's layouts. The
    # macros have no layout in the kit and stay as their LEF views.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    kit = db.Layout()
    for path in cell_gds:
        kit.read(path)
    kit_cells = {cell.name for cell in kit.each_cell()}
    missing = sorted(name for name in placed if name not in kit_cells and not name.startswith("fakeram"))
    vias = [name for name in missing if re.search(r"(^VIA|_VIA|via)", name, re.IGNORECASE)]
    missing = [name for name in missing if name not in vias]
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}")

    for name in placed:
        if name in kit_cells:
            layout.cell(name).clear()
    mapping_options = db.LoadLayoutOptions()
    mapping_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, mapping_options)

    # Cells that the design doesn't use are dropped.
    used = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.cell_index() != top.cell_index():
            cell.delete()
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_merge: {len(layout.top_cells())} top cells after the merge")

    layout.write(args.out)
    print(f"gds_merge: {args.out}, top cell {top.name}, {len(placed)} cell kinds placed, "
          f"{len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
