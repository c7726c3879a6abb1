"""Gate-level netlist reading and editing for the simulations."""

import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){}]*)\s*\)")


def plain(name):
    """Return a name as the chain files write it, without the Verilog escape."""
    return name[1:] if name.startswith("\\") else name


def output_pins(models):
    """Return the output pins of every module in a Verilog model file."""
    outputs = {}
    with open(models) as text:
        source = text.read()
    for found in re.finditer(r"^module (\w+)\s*\(.*?^endmodule", source, re.MULTILINE | re.DOTALL):
        outputs[found[1]] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);", found[0], re.MULTILINE))
    return outputs


class Netlist:
    """Instances of a flat netlist with their pin connections, net drivers and loads."""

    def __init__(self, path, outputs):
        with open(path) as text:
            source = text.read()
        modules = re.findall(r"^\s*module\s+(\S+)", source, re.MULTILINE)
        if len(modules) != 1:
            sys.exit(f"netlist: {path} holds {len(modules)} modules, not one flat module")
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for statement in source.split(";"):
            found = STATEMENT.match(statement)
            if not found or found[1] in KEYWORDS:
                continue
            cell, name = found[1], plain(found[2])
            if cell not in outputs:
                sys.exit(f"netlist: no model of {cell} for {name}")
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(found[3]) if net}
            self.cell[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def output_net(self, name):
        """Return the net on the one output of a buffer or inverter."""
        cell = self.cell[name]
        nets = [net for pin, net in self.pins[name].items() if (name, pin) == self.driver.get(net)]
        if len(nets) != 1:
            sys.exit(f"netlist: {name} ({cell}) drives {len(nets)} nets")
        return nets[0]


def apply_edits(netlist, case, edited, say):
    """Reconnect instance pins as the case file lists them: instance, pin, then a net, 1'b0, 1'b1 or open."""
    with open(netlist) as text:
        source = text.read()
    with open(case) as text:
        edits = [line.split() for line in text if line.strip() and not line.startswith("#")]
    for fields in edits:
        if len(fields) != 3:
            sys.exit(f"netlist: cannot read the edit '{' '.join(fields)}' in {case}")
        instance, pin, target = fields
        found = re.search(r"^ \w+ (?:" + re.escape("\\" + instance + " ") + "|" + re.escape(instance) + r" )",
                          source, re.MULTILINE)
        if not found:
            sys.exit(f"netlist: {instance} is not in {netlist}")
        start = found.start()
        end = source.find(";", start)
        if target == "open":
            connection = ""
        elif target in ("1'b0", "1'b1"):
            connection = target
        else:
            connection = target if re.fullmatch(r"[A-Za-z_]\w*", target) else "\\" + target + " "
            if f"({connection})" not in source:
                sys.exit(f"netlist: net {target} is not in {netlist}")
        instance_text, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^)]*)\)", lambda _: f".{pin}({connection})",
                                       source[start:end])
        if count != 1:
            sys.exit(f"netlist: {instance} has {count} connections of {pin}")
        source = source[:start] + instance_text + source[end:]
        say(f"case: {instance} {pin} now {target}")
    with open(edited, "w") as text:
        text.write(source)
