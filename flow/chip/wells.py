import sys

import klayout.db as db

WELL = (1, 0)
# every flavour of tap, since the partitions are tapped with their own
TAP_PREFIX = "TAPCELL_ASAP7_75t_"


def main(gds, top_name):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    well = layout.layer(*WELL)

    taps = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(TAP_PREFIX)]
    tapped = db.RecursiveShapeIterator(layout, top, well)
    tapped.unselect_all_cells()
    tapped.select_cells(taps)

    wells = db.Region(top.begin_shapes_rec(well))
    wells.merge()
    untied = wells.not_interacting(db.Region(tapped))
    print(f"wells: {untied.count()} of {wells.count()} n-wells reach no tap ({len(taps)} tap masters)")
    for shape in list(untied.each())[:10]:
        print(f"  untied at {shape.bbox().to_dtype(layout.dbu).center()} um")
    return 1 if untied.count() else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
