# global-route guides by layer of the top's trunk nets
# run as: ODB=... openroad -python -no_splash -exit trunk_guides.py
import os
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
for name in ["clock_west_net", "clock_east_net", "clock_spine_net"]:
    per = {}
    for guide in block.findNet(name).getGuides():
        box = guide.getBox()
        layer = guide.getLayer().getName()
        per[layer] = per.get(layer, 0) + max(box.dx(), box.dy()) / 1000.0
    print(name, {k: round(v, 1) for k, v in sorted(per.items())})
