"""Gates of a stricter antenna reading: every gate over the ratio to list, and
a failure for any gate over the ratio that may stand.

python3 antenna_strict.py REPORT.lyrdb LIST_RATIO STAND_RATIO
"""
import sys
import xml.etree.ElementTree as ET

report, listed, standing = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
root = ET.parse(report).getroot()
if root.find("categories") is None:
    print(f"ANTENNA FAIL: {report} is not a report database")
    sys.exit(1)

# One entry per gate polygon, with the ratios of every category that marks it
gates = {}
for item in root.iter("item"):
    cell = item.find("cell").text
    polygon = None
    ratios = {}
    for value in item.find("values"):
        text = value.text or ""
        if text.startswith("polygon"):
            polygon = text.split(": ", 1)[1]
        elif text.startswith("[#"):
            ratios[text[2:text.index("]")]] = float(text.split(": ")[1])
    gates.setdefault((cell, polygon), {}).update(ratios)

over = []
for (cell, polygon), ratios in gates.items():
    cumulative = [v for k, v in ratios.items() if k.startswith("sum_") or k == "m1_ratio"]
    if not cumulative:
        print(f"ANTENNA FAIL: no ratio read for {cell} {polygon}")
        sys.exit(1)
    worst = max(cumulative)
    if worst > listed:
        layers = " ".join(f"{k[:-6]} {v:.1f}" for k, v in sorted(ratios.items()) if k.endswith("_ratio") and v > 0)
        over.append((worst, cell, polygon, layers))

for worst, cell, polygon, layers in sorted(over, reverse=True):
    print(f"{worst:7.1f}  {cell}  {polygon}  ({layers})")
failed = [gate for gate in over if gate[0] > standing]
print(f"ANTENNA {'FAIL' if failed else 'PASS'}: {len(over)} gates over {listed:g}, "
      f"{len(failed)} over {standing:g}, in {report}")
sys.exit(1 if failed else 0)
