"""Writes designs/yaqui_dds.json, the design file of the 941 ps configuration, from design.json.

design.json carries the period and target that the flow implements against (888 ps). signoff
holds a configuration's shortest mode period to the design's target, so the 941 ps grade reads a
copy whose clock is 941 ps and which is otherwise the same.
"""

import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
for clock in design["clocks"]:
    clock["period_ns"] = 0.941
    clock["target_ns"] = 0.941
target = root / "designs" / "yaqui_dds.json"
target.parent.mkdir(exist_ok=True)
target.write_text(json.dumps(design, indent=2) + "\n")
