"""Merges a routed DEF with the layouts of its cells into one GDS, and checks the result.

Run with the Python that has the klayout module. It fails on a cell that has no layout and on
routing vias that did not come through.
"""

import argparse
import re
import sys

import klayout.db as db


def def_via_count(def_file, via_names):
    """Via references in the routing of a DEF, arrays counted by their size."""
    count = 0
    section = None
    with open(def_file) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            for index, word in enumerate(words):
                if word not in via_names:
                    continue
                if index + 5 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                    count += int(words[index + 2]) * int(words[index + 4])
                else:
                    count += 1
    return count


def via_names_of(def_file, lef_files):
    names = set()
    for lef in lef_files:
        with open(lef) as file:
            for line in file:
                found = re.match(r"\s*VIA\s+(\S+)", line, re.IGNORECASE)
                if found:
                    names.add(found.group(1))
    with open(def_file) as file:
        inside = False
        for line in file:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF/DEF reader")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the DEF with the cells taken from their GDS
    # The LEF files are named with their full paths. A layer setup that finds
    # them relative to the DEF loses every via when the DEF is read from
    # another folder, and only warns.
    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.lef_files = options.lef
    config.map_file = options.map
    config.read_all_layers = False
    config.produce_net_names = False
    config.produce_inst_names = False
    config.macro_layout_files = options.gds
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.top_cell()

    # Cells without a layout
    missing = []
    via_cells = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            via_cells[index] = cell.name
        elif cell.bbox().empty():
            missing.append(cell.name)

    # Routing vias against the DEF
    placed_vias = 0
    for instance in top.each_inst():
        if instance.cell_index in via_cells:
            placed_vias += instance.size() if instance.is_regular_array() else 1
    expected_vias = def_via_count(options.def_file, via_names_of(options.def_file, options.lef))

    layout.write(options.out)

    print(f"top cell {top.name}, {len(list(top.each_child_cell()))} cells used, "
          f"{len(via_cells)} via cells")
    print(f"cells without a layout: {len(missing)}")
    for name in sorted(missing)[:20]:
        print(f"  {name}")
    print(f"routing vias: {placed_vias} in the GDS, {expected_vias} in the DEF")
    failed = bool(missing) or expected_vias == 0 or placed_vias != expected_vias
    print(f"gds merge: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
