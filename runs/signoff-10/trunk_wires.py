# wire length by layer of the top's trunk nets, from the routed database
# run as: FINAL_ODB=... openroad -python -no_splash -exit trunk_wires.py
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["FINAL_ODB"])
block = design.getBlock()
decoder_ops = odb.dbWireDecoder

for name in ["clock_spine_net", "clock_west_net", "clock_east_net",
             "clock_column0_net", "clock_column1_net", "clock_column2_net", "clock_column3_net"]:
    decoder = odb.dbWireDecoder()
    decoder.begin(block.findNet(name).getWire())
    lengths = {}
    layer = None
    previous = None
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT):
            layer = decoder.getLayer().getName()
            previous = None
        elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0) + step / 1000.0
            previous = (point[0], point[1])
    print(name, " ".join(f"{key} {value:.1f} um" for key, value in sorted(lengths.items())))
