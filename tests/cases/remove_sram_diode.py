# Layout without the diode of one SRAM input
import re
import sys

import klayout.db as db

if len(sys.argv) != 6:
    sys.exit("usage: remove_sram_diode.py INPUT_GDS DEF OUTPUT_GDS MACRO_INSTANCE PIN")
source, def_file, target, macro, pin = sys.argv[1:]

# Find the pin's net and the diodes on it
diodes = set()
net = None
on_net = []
section = None
with open(def_file) as lines:
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif section == "COMPONENTS" and words[:1] == ["-"] and words[2] == "sg13g2_antennanp":
            diodes.add(words[1])
        elif section == "NETS" and words[:1] == ["-"]:
            # DEF escapes the brackets of names
            connections = re.findall(r"\( (\S+) (\S+) \)", line.partition("+")[0].replace("\\", ""))
            if (macro, pin) in connections:
                net = words[1].replace("\\", "")
                on_net = [instance for instance, _ in connections if instance in diodes]
                break
if net is None:
    sys.exit(f"remove_sram_diode: {macro} {pin} is on no net of {def_file}")
if not on_net:
    sys.exit(f"remove_sram_diode: net {net} of {macro} {pin} has no sg13g2_antennanp")
print(f"remove_sram_diode: {macro} {pin} is on net {net} with diodes {', '.join(on_net)}")

# Delete the one nearest the pin
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
by_name = {inst.property(1): inst for inst in top.each_inst() if inst.property(1) is not None}
if macro not in by_name:
    sys.exit(f"remove_sram_diode: {source} has no instance {macro}")
label_text = re.sub(r"\[(\d+)\]", r"<\1>", pin)
label_layer = layout.find_layer(10, 25)
macro_inst = by_name[macro]
labels = [shape.text for shape in macro_inst.cell.shapes(label_layer).each() if shape.is_text() and shape.text_string == label_text]
if not labels:
    sys.exit(f"remove_sram_diode: {macro_inst.cell.name} has no pin label {label_text}")
pin_point = macro_inst.trans * db.Point(labels[0].x, labels[0].y)
candidates = [by_name[name] for name in on_net if name in by_name]
if not candidates:
    sys.exit(f"remove_sram_diode: none of {', '.join(on_net)} is in {source}")
nearest = min(candidates, key=lambda inst: inst.bbox().center().distance(pin_point))
print(f"remove_sram_diode: deleting {nearest.property(1)} at {nearest.bbox().center().to_dtype(layout.dbu)}, "
      f"{nearest.bbox().center().distance(pin_point) * layout.dbu:.1f} um from the pin")
nearest.delete()

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print(f"remove_sram_diode: wrote {target}")
