"""Reads the hand-off GDS back in KLayout and holds it to the outline of the LEF abstract."""
import re
import sys

import klayout.db as db


def main(gds_path, lef_path):
    failures = 0

    def verdict(name, failed, detail):
        nonlocal failures
        print(f"{'FAIL' if failed else 'PASS'}  {name}: {detail}")
        failures += bool(failed)

    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(lef_path).read(), re.M)
    if not size:
        print(f"FAIL  outline: no SIZE in {lef_path}")
        print("VIEWS GDS FAILED: 1 checks")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    verdict("top cell", names != ["dogpf"], f"top cells {names}, {layout.cells()} cells, dbu {layout.dbu} um")
    if names != ["dogpf"]:
        print(f"VIEWS GDS FAILED: {failures} checks")
        return 1
    top = tops[0]

    box = top.dbbox()
    expected = db.DBox(0, 0, width, height)
    off = max(abs(box.left - expected.left), abs(box.bottom - expected.bottom),
              abs(box.right - expected.right), abs(box.top - expected.top))
    verdict("outline", box.empty() or off > layout.dbu / 2,
            f"bounding box {box} against the abstract's {width:.3f} x {height:.3f} um")

    # LAYERS
    # A layer counts when any cell under the top draws on it.
    used = []
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.append(f"{info.layer}/{info.datatype}")
    verdict("layers", not used, f"{len(used)} layers drawn: {' '.join(sorted(used, key=lambda t: tuple(map(int, t.split('/')))))}")

    # Cells with nothing drawn are abstract views, such as the RAM models, and are named here.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.child_instances())
    print(f"NOTE  empty cells: {len(empty)} {' '.join(empty)}")
    instances = top.child_instances()
    verdict("instances", instances == 0, f"{instances} instances in dogpf")

    if failures:
        print(f"VIEWS GDS FAILED: {failures} checks")
        return 1
    print("VIEWS GDS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
