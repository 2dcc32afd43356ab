#!/usr/bin/env python3
"""Copy a netlist with one planted change: the hold bit of the read decision no longer follows CTRL.FORWARD_DISABLE."""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
SETTING = "u_apb_regs.cfg_forward_disable"
HOLD = "u_conflict.decision_hold"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: forward_off_plant.py NETLIST OUT")
    source, output = sys.argv[1], sys.argv[2]
    with open(source) as file:
        text = file.read()

    instances = {}
    drivers = {}
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(body))
        instances[name] = (cell, pins, found)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    def register(base):
        names = [name for name in instances if name.lstrip("\\").startswith(base + "$") or name.lstrip("\\") == base]
        if len(names) != 1:
            sys.exit(f"forward-off plant: {len(names)} registers named {base} in {source}")
        return names[0]

    setting = register(SETTING)
    hold = register(HOLD)

    # The register's data pin must be driven from the setting's register through inverters and buffers alone.
    driver = drivers.get(instances[hold][1]["D"])
    if driver is None:
        sys.exit(f"forward-off plant: nothing drives the data pin of {hold}")
    cell, pins, _ = instances[driver]
    inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    net = inputs[0] if len(inputs) == 1 else None
    while net is not None and drivers.get(net) != setting:
        upstream = drivers.get(net)
        if upstream is None:
            net = None
            break
        upstream_inputs = [value for pin, value in instances[upstream][1].items() if pin not in OUTPUT_PINS]
        net = upstream_inputs[0] if len(upstream_inputs) == 1 and re.match(r"(INV|BUF|HB)", instances[upstream][0]) else None
    if net is None or len(inputs) != 1 or not re.match(r"(INV|BUF|HB)", cell):
        sys.exit(f"forward-off plant: {hold} is not loaded from {setting} through inverters and buffers")

    # The cell that drives the hold bit becomes a tie low, so the decision never holds a read and
    # forwards whatever the setting.
    flavour = re.search(r"_ASAP7_75t_\w+$", cell).group(0)
    match = instances[driver][2]
    output_net = next(net for pin, net in pins.items() if pin in OUTPUT_PINS)
    planted = f" TIELOx1{flavour} {driver} (.L({output_net}));"
    changed = text[:match.start()] + planted + text[match.end():]
    changed = changed.replace("module ", "// forward_off_plant.py: " + driver + " tied low\nmodule ", 1)
    with open(output, "w") as file:
        file.write(changed)
    print(f"forward-off plant: {driver} ({cell}) on the path from {setting.lstrip(chr(92))} to "
          f"{hold.lstrip(chr(92))} replaced by TIELOx1{flavour}, written to {output}")


if __name__ == "__main__":
    main()
