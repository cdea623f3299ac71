# ============================================================================
# gds_pins.py : drawn metal under the block pins of a GDS
# ============================================================================

# Run by make gds as klayout -b -r flow/gds_pins.py -rd gds=FILE. The stream
# puts the block's pin shapes on the pin datatype only, and the kit's DRC
# deck and extraction read the drawn datatype. Each pin shape of the top
# cell is therefore copied to the drawn datatype of its layer, in place.

import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

path = gds  # noqa: F821, set by -rd
layout = pya.Layout()
layout.read(path)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape.polygon)
            copied += 1

if copied == 0:
    print("gds_pins: FAIL, no pin shapes on datatype %d in %s" % (PIN_DATATYPE, path))
    sys.exit(1)
layout.write(path)
print("gds_pins: %d pin shapes copied to the drawn datatype in %s" % (copied, path))
