"""Stream a routed DEF to GDS, with the kit's cell layouts placed as instances."""

import argparse
import datetime
import re
import struct
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks' own GDS")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--time", required=True,
                        help="ISO 8601 time written into the library and cell headers, such as the commit's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    stamp = datetime.datetime.fromisoformat(args.time).astimezone(datetime.timezone.utc)

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning, so the LEFs are given in full here.
    # The cells' LEFs give only their sizes, which a flipped placement needs (mode 2 draws no
    # LEF geometry): without them every FS row comes out one row off.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    # Components come in as empty cells named after their masters, and the libraries fill them
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    masters = {layout.cell(index).name for index in top.called_cells()}
    for library in args.gds:
        layout.read(library)

    # A block's GDS holds the kit's cells again, so its cells replace those of the same name
    # rather than add their shapes a second time
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for block in args.blocks:
        layout.read(block, block_options)

    # Only the design's own tree is written
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in result.each_cell()
                   if cell.name in masters and cell.is_empty() and not allowed.search(cell.name))
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    pins = sum(1 for index in result.layer_indexes() if result.get_info(index).datatype == 251
               for _ in result.cell(args.top).shapes(index).each())
    result.write(args.out)
    headers = set_header_times(args.out, stamp)
    print(f"gds: {args.out}, {len(masters)} masters, {pins} pin shapes, dbu {result.dbu} um, "
          f"{headers} headers dated {stamp:%Y-%m-%d %H:%M:%S} UTC")


def set_header_times(path, stamp):
    """Date every BGNLIB and BGNSTR record (modified and accessed) with stamp, so that the
    same layout always gives the same bytes. Returns the count of records changed."""
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    fields = (stamp.year, stamp.month, stamp.day, stamp.hour, stamp.minute, stamp.second) * 2
    changed = 0
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            sys.exit(f"gds: record of length {length} at byte {offset} of {path}")
        if record in (0x01, 0x05):
            if length != 28:
                sys.exit(f"gds: header record of length {length} at byte {offset} of {path}")
            struct.pack_into(">12h", data, offset + 4, *fields)
            changed += 1
        if record == 0x04:
            break
        offset += length
    if changed == 0:
        sys.exit(f"gds: no library header in {path}")
    with open(path, "wb") as stream:
        stream.write(data)
    return changed


if __name__ == "__main__":
    main()
