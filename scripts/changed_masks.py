#!/usr/bin/env python3
"""Mask layers whose drawn shapes differ between two merged GDS files, with
every level of the hierarchy flattened. Run with KLayout's Python (klayout -b -r)."""
import re
import sys
import time

import pya

start_file = globals().get("start")
final_file = globals().get("final")
layer_props = globals().get("layer_props")

if not start_file or not final_file or not layer_props:
    print("MASKS cannot run: start, final and layer_props are required")
    sys.exit(1)

# LAYER NAMES
# The kit's layer properties name each layer and purpose, and every purpose
# of a layer counts as that layer's mask.
names = {}
with open(layer_props) as handle:
    text = handle.read()
for name, layer in re.findall(r"<name>([^<.]+)\.[^<]*</name>\s*<source>(\d+)/\d+", text):
    names.setdefault(int(layer), name)

start_layout = pya.Layout()
start_layout.read(start_file)
final_layout = pya.Layout()
final_layout.read(final_file)
start_top = start_layout.top_cell()
final_top = final_layout.top_cell()

# LAYERS
# A layer and datatype that only one file has counts as changed.
def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}

start_layers = layers(start_layout)
final_layers = layers(final_layout)
changed = set()
unchanged = set()
for key in sorted(set(start_layers) | set(final_layers)):
    begin = time.time()
    if key not in start_layers or key not in final_layers:
        same = False
    else:
        before = pya.Region(start_top.begin_shapes_rec(start_layers[key]))
        after = pya.Region(final_top.begin_shapes_rec(final_layers[key]))
        same = (before ^ after).is_empty()
    name = names.get(key[0], f"layer {key[0]}")
    print(f"MASK {key[0]}/{key[1]} {name} {'same' if same else 'differs'} {time.time() - begin:.0f} s")
    (unchanged if same else changed).add(name)

changed_names = sorted(changed)
print(f"MASKS changed: {' '.join(changed_names)}")
print(f"MASKS unchanged: {' '.join(sorted(unchanged - changed))}")
