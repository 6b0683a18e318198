"""The seal ring's extent must equal the die area of the routed DEF."""
import sys

import klayout.db as db

gds_file, def_file = sys.argv[1:3]
for line in open(def_file):
    if line.startswith('DIEAREA'):
        fields = line.split()
        die = (int(fields[6]) / 1000, int(fields[7]) / 1000)
        break
else:
    sys.exit(f'no DIEAREA in {def_file}')

layout = db.Layout()
layout.read(gds_file)
box = layout.top_cell().dbbox()
ring = (round(box.width(), 3), round(box.height(), 3))
if ring != tuple(round(value, 3) for value in die):
    sys.exit(f'seal ring {ring[0]} x {ring[1]} um, die {die[0]} x {die[1]} um: FAIL')
print(f'seal ring {ring[0]} x {ring[1]} um matches the die: PASS')
