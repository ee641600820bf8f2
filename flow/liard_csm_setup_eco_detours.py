# ============================================================================
# liard_csm_setup_eco_detours.py
# Routed signal nets far longer than their pins' span
# ============================================================================

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DATABASE"])
block = database.getChip().getBlock()

# A net counts as detoured when its routed length exceeds twice the
# half-perimeter of its pins by more than 200 um.
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    box = net.getTermBBox()
    span = (box.xMax() - box.xMin() + box.yMax() - box.yMin()) / 1000
    length = wire.getLength() / 1000
    if length > 2 * span + 200:
        print("detour %s %.1f %.1f" % (net.getName(), length, span))
