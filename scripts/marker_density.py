"""Router markers against cell and pin density, in square bins of the logic area.

Usage: marker_density.py CELLS DRC_REPORT [BIN_UM]
CELLS is the list that scripts/marker_density.tcl writes; DRC_REPORT is a detailed router's marker report. Recheck
regions and tap cells are left out. Prints markers a bin by the bin's share of cell area, and the correlation of
markers with signal pin density over the bins that hold cells.
"""
import collections
import math
import re
import statistics
import sys


def main():
    cells_file, report_file = sys.argv[1], sys.argv[2]
    size = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
    area, pins = collections.Counter(), collections.Counter()
    for line in open(cells_file):
        x, y, cell_area, pin_count, master = line.split()
        if master.startswith("TAPCELL"):
            continue
        key = (int(float(x) // size), int(float(y) // size))
        area[key] += float(cell_area)
        pins[key] += int(pin_count)
    markers = collections.Counter()
    text = open(report_file).read().split("violation type: ")[1:]
    if not text:
        sys.exit("no markers read from " + report_file)
    for marker in text:
        if marker.startswith("Recheck"):
            continue
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", marker)
        if not box:
            sys.exit("marker without a box in " + report_file)
        markers[(int(float(box.group(1)) // size), int(float(box.group(2)) // size))] += 1
    bins = [(area[k] / size**2, pins[k] / size**2, markers[k]) for k in area if area[k] > 5.0]
    if len(bins) < 2:
        sys.exit("fewer than two bins hold cells")
    print(f"{len(bins)} bins of {size} um hold cells, {sum(area.values()):.0f} um2, "
          f"{sum(area.values()) / (len(bins) * size**2):.3f} of their area on average")
    buckets = collections.defaultdict(list)
    for density, pin_density, count in bins:
        buckets[round(density * 20) / 20].append((pin_density, count))
    for density in sorted(buckets):
        group = buckets[density]
        print(f"cell area {density:.2f}: {len(group)} bins, {statistics.mean(p for p, _ in group):.2f} pins/um2, "
              f"{statistics.mean(c for _, c in group):.1f} markers a bin")
    xs = [p for _, p, _ in bins]
    ys = [c for _, _, c in bins]
    mx, my = statistics.mean(xs), statistics.mean(ys)
    denominator = math.sqrt(sum((a - mx) ** 2 for a in xs) * sum((b - my) ** 2 for b in ys))
    print(f"correlation of markers with pin density: {sum((a - mx) * (b - my) for a, b in zip(xs, ys)) / denominator:.2f}")


if __name__ == "__main__":
    main()
