# ECO 2 routing in a scratch session: the changed nets alone
#
# The detailed router takes up nets beside the ones that it routes, the clock
# trunk among them, unless a net is fixed: it never rips up or writes back a
# regular net whose wire is FIXED. So this session reads the edited design
# from DEF with every routed signal net's wire FIXED, and routes what is left,
# the changed nets, in the regular view, where the router checks every rule
# (corner spacing too) against the fixed wires.
#
# A whole-block session took 30 GB and 24 minutes, so the scratch design is
# cropped first to the changed nets' region and a margin (ECO2_ROUTE_MARGIN,
# um): cells, wires and special boxes wholly outside it are taken out. The
# scratch database is never written back; flow/eco2_wires.py copies the
# changed nets' wires from it into the edited database.
#
# ECO2_ROUTE_STEP=check then checks the whole result (5_route.odb, every net
# regular) in a fresh session over the changed nets' region, and fails on any
# conflict of a changed net.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
threads = os.environ["NUM_CORES"]
step = os.environ.get("ECO2_ROUTE_STEP", "route")
margin_um = float(os.environ.get("ECO2_ROUTE_MARGIN", "10"))
scratch_db = f"{results}/6_eco2_scratch.odb"


def fail(message):
    print(f"ECO2 ROUTE FAIL: {message}", flush=True)
    sys.exit(1)


tech = Tech()
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
with open(f"{results}/6_eco2_nets.txt") as listing:
    changed = set(listing.read().split())


def shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def signature(net):
    found = []
    for box in shapes(net.getWire()):
        via = (box.getTechVia() or box.getVia()) if box.isVia() else None
        found.append((via.getName() if via else box.getTechLayer().getName(),
                      box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def crop(block, x0, y0, x1, y1, drop_unwired):
    """Take out cells, wires and special boxes wholly outside the box. With
    drop_unwired, a net left with pins but no wire goes too, since the
    router would route it."""
    def touches(box):
        return not (box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1)
    counts = [0, 0, 0, 0]
    for inst in list(block.getInsts()):
        if not touches(inst.getBBox()):
            odb.dbInst.destroy(inst)
            counts[0] += 1
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is not None and not any(touches(box) for box in shapes(wire)):
            odb.dbWire.destroy(wire)
            wire = None
            counts[1] += 1
        if drop_unwired and wire is None and net.getITermCount() + net.getBTermCount() > 0:
            odb.dbNet.destroy(net)
            counts[2] += 1
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in list(swire.getWires()):
                    if not touches(box):
                        odb.dbSBox.destroy(box)
                        counts[3] += 1
    return counts


# Check: conflicts of the changed nets in the result, with every net regular
if step == "check":
    design.readDb(f"{results}/5_route.odb")
    block = design.getBlock()
    xs = []
    ys = []
    for net in block.getNets():
        if net.getName() in changed:
            for box in shapes(net.getWire()):
                xs += [box.xMin(), box.xMax()]
                ys += [box.yMin(), box.yMax()]
    reach = block.getDbUnitsPerMicron() * 2
    box = (min(xs) - reach, min(ys) - reach, max(xs) + reach, max(ys) + reach)
    region = " ".join(str(v) for v in box)
    # the session holds only what lies within 5 um of the checked region
    keep = block.getDbUnitsPerMicron() * 5
    crop(block, box[0] - keep, box[1] - keep, box[2] + keep, box[3] + keep, False)
    check = f"{reports}/6_eco2_check.rpt"
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"drt::check_drc -box {{{region}}} -output_file {check} -marker_name eco2")
    with open(check) as report:
        text = report.read()
    found = re.findall(
        r"srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", text)
    if text.count("bbox =") != len(found):
        fail(f"{check}: {text.count('bbox =')} markers, {len(found)} parsed")
    conflicts = 0
    for sources, x0, y0, x1, y1, layer in found:
        nets = set(re.findall(r"net:(\S+)", sources))
        if nets & changed:
            conflicts += 1
            print(f"ECO2 ROUTE: conflict on {layer} at {x0} {y0} um: {' '.join(sorted(nets))}", flush=True)
    # A marker that names no changed net lies between shapes that the
    # change did not touch (the route step fails if a held wire changed, and only the
    # changed nets' wires are copied): release 1.2's own wiring, which
    # sign-off judges in its routing check.
    print(f"ECO2 ROUTE CHECK: {conflicts} conflicts of the changed nets with every net regular; "
          f"{len(found) - conflicts} markers in the region name no changed net", flush=True)
    if conflicts:
        fail(f"{conflicts} conflicts of the changed nets")
    print("ECO2 ROUTE CHECK PASS", flush=True)
    sys.exit(0)

# Route: every routed signal net's wire FIXED in the DEF that the session reads
source = open(f"{results}/6_eco2_unrouted.def").read()
start = source.index("\nNETS ")
end = source.index("\nEND NETS")
nets_text = source[start:end]
if "+ FIXED " in nets_text or "+ COVER " in nets_text:
    fail("the edited design already has FIXED or COVER net wires")
fixed_count = nets_text.count("+ ROUTED ")
scratch_def = f"{results}/6_eco2_fixed.def"
with open(scratch_def, "w") as out:
    out.write(source[:start] + nets_text.replace("+ ROUTED ", "+ FIXED ") + source[end:])
del source, nets_text
design.readDef(scratch_def)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is missing")
    if net.getWire() is not None:
        fail(f"changed net {name} still has wires")
held = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in changed:
        continue
    if net.getWire() is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            fail(f"net {net.getName()} has no wires and is not a changed net")
        continue
    held += 1
if held != fixed_count:
    fail(f"{fixed_count} ROUTED wires in the DEF, {held} routed nets held")

# The region: every cell on a changed net, and a margin
xs = []
ys = []
for name in changed:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getInst().getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
margin = int(margin_um * units)
x0, y0, x1, y1 = min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
print(f"ECO2 ROUTE: region ({x0 / units:.3f}, {y0 / units:.3f}) to ({x1 / units:.3f}, {y1 / units:.3f}) um, "
      f"margin {margin_um} um", flush=True)


began = time.time()
cells_out, wires_out, nets_out, special_out = crop(block, x0, y0, x1, y1, True)
kept = {net.getName(): signature(net) for net in block.getNets()
        if not net.isSpecial() and net.getName() not in changed and net.getWire() is not None}
print(f"ECO2 ROUTE: {fixed_count} nets held with FIXED wires; cropped {cells_out} cells, {wires_out} wires, "
      f"{nets_out} nets and {special_out} special boxes in {time.time() - began:.1f} s; "
      f"{len(block.getInsts())} cells and {len(kept)} held nets left; {len(changed)} nets to route", flush=True)

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString(f"global_route -congestion_report_file {reports}/congestion_eco2.rpt")
design.evalTclString(f"detailed_route -output_drc {reports}/6_eco2_drc.rpt -verbose 1")

moved = [name for name, shape in kept.items() if signature(block.findNet(name)) != shape]
if moved:
    fail(f"{len(moved)} held nets changed: {' '.join(sorted(moved)[:10])}")
routed = 0
for name in changed:
    if block.findNet(name).getWire() is None:
        fail(f"net {name} is not routed")
    routed += 1
markers = sum(1 for line in open(f"{reports}/6_eco2_drc.rpt") if "bbox =" in line)
print(f"ECO2 ROUTE: router's own markers {markers}", flush=True)
if markers:
    fail(f"the router left {markers} markers ({reports}/6_eco2_drc.rpt)")
design.evalTclString(f"write_db {scratch_db}")
os.remove(scratch_def)
print(f"ECO2 ROUTE DONE: {routed} nets routed, held nets unchanged", flush=True)
