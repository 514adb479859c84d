#!/usr/bin/env python3
"""A damaged copy of the hand-off views for the model check: python3 tests/flow/handoff_model_fault.py FAULT VIEWS_DIR COPY_DIR.

func_as_scan_shift: the functional SS models in place of the scan_shift SS ones, under the scan_shift library names.
setup_short: in both mbist FF models, the setup arc of pix_first 5 ps shorter (rise and fall), so that the model is 5 ps optimistic there.
"""
import re
import shutil
import sys
from pathlib import Path

fault, views, copy = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
if copy.exists():
    shutil.rmtree(copy)
copy.mkdir(parents=True)
for path in [views / "raiatea_npu.lef", views / "raiatea_npu.v", *sorted(views.glob("raiatea_npu*.lib"))]:
    shutil.copy(path, copy / path.name)

if fault == "func_as_scan_shift":
    for suffix in ("", "_early"):
        text = (views / f"raiatea_npu_ss{suffix}.lib").read_text()
        text, count = re.subn(r"library \(raiatea_npu_ss(_early)?\)", f"library (raiatea_npu_scan_shift_ss{suffix})", text)
        if count != 1:
            sys.exit(f"handoff_model_fault: no library name in raiatea_npu_ss{suffix}.lib")
        (copy / f"raiatea_npu_scan_shift_ss{suffix}.lib").write_text(text)
        print(f"raiatea_npu_scan_shift_ss{suffix}.lib: the functional model raiatea_npu_ss{suffix}.lib")

elif fault == "setup_short":
    for suffix in ("", "_early"):
        path = copy / f"raiatea_npu_mbist_ff{suffix}.lib"
        lines = path.read_text().split("\n")
        pin = None
        setup = False
        changed = []
        for index, line in enumerate(lines):
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                if changed:
                    break
                pin, setup = (match[1] if match[1] == "pix_first" else None), False
            if re.match(r"\s*timing\s*\(", line):
                if changed:
                    break
                setup = False
            if re.match(r"\s*timing_type : setup_rising", line):
                setup = True
            if pin and setup and re.match(r"\s*values\(", line):
                numbers = re.search(r'\("([^"]*)"\)', line)[1]
                shorter = ",".join(f"{float(value) - 5.0:.5f}" for value in numbers.split(","))
                lines[index] = line.replace(numbers, shorter)
                changed.append(f"{numbers} -> {shorter}")
        if not changed:
            sys.exit(f"handoff_model_fault: no setup arc in {path.name}")
        path.write_text("\n".join(lines))
        print(f"{path.name}: setup of {pin} {', '.join(changed)} ps")

else:
    sys.exit(f"handoff_model_fault: unknown fault {fault}")
