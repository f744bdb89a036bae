# Adds the database's routed segments to a streamed GDS. KLayout joins a wire whose end segment is shorter than its
# width and drops the extension that the database gives the segment before it, so the stream alone can miss metal
# that the router placed and checked.
import sys
import klayout.db as db

gds_file, wire_file = sys.argv[1:3]
layers = {'M1': (19, 0), 'M2': (20, 0)}
layers.update({'M%d' % n: (10 * n, 0) for n in range(3, 10)})

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
count = 0
with open(wire_file) as wires:
    for line in wires:
        name, *corners = line.split()
        x0, y0, x1, y1 = (int(value) / 1000.0 for value in corners)
        index = layout.layer(*layers[name])
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
        count += 1
if count == 0:
    sys.exit('no routed segment in ' + wire_file)
layout.write(gds_file)
print('gds wires: %d segments added to %s' % (count, top.name))
