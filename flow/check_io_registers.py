#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_io_registers.py - output pads driven from I/O registers
# ------------------------------------------------------------------
import argparse
import fnmatch
import json
import sys

DEFAULT_PORTS = ["sdram_dq", "sdram_a", "sdram_ba", "sdram_dqm", "sdram_cke",
                 "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]

IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}
CONSTANTS = {"$PACKER_GND", "$PACKER_VCC"}


def fail(message):
    print(f"check_io_registers: {message}")
    sys.exit(1)


def read_design(path):
    try:
        with open(path) as source:
            design = json.load(source)
        modules = design["modules"]
        if len(modules) != 1:
            fail(f"{path}: {len(modules)} modules, a design packed by nextpnr has one")
        module = next(iter(modules.values()))
        ports, cells = module["ports"], module["cells"]
        incomplete = [name for name, cell in cells.items()
                      if not {"type", "connections", "port_directions"} <= cell.keys()]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"{path}: cannot parse the packed design ({type(error).__name__}: {error})")
    if incomplete:
        fail(f"{path}: cell {incomplete[0]} has no type, connections or port directions")
    return ports, cells


def select_pins(ports, patterns):
    pins = []
    for pattern in patterns:
        found = []
        for bus, port in ports.items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                name = bus if len(bits) == 1 else f"{bus}[{index}]"
                if pattern in (bus, name) or fnmatch.fnmatchcase(bus, pattern):
                    found.append((name, port.get("direction", ""), bit))
        if not found:
            fail(f"no port matches '{pattern}'")
        pins += [pin for pin in found if pin not in pins]
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed", help="nextpnr --pack-only --write output")
    parser.add_argument("ports", nargs="*", default=DEFAULT_PORTS,
                        help="port names or patterns, every bit of a bus is checked")
    args = parser.parse_args()

    ports, cells = read_design(args.packed)
    pins = select_pins(ports, args.ports)

    # net index to drivers and to users
    drivers, users = {}, {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            table = drivers if cell["port_directions"].get(port) == "output" else users
            for bit in bits:
                table.setdefault(bit, []).append((name, port))

    def connected(cell, port):
        bits = cells[cell]["connections"].get(port, [])
        return bits[0] if bits else None

    def describe(bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        sources = drivers.get(bit, [])
        if not sources:
            return "an undriven net"
        cell, port = sources[0]
        if cell in CONSTANTS:
            return f"constant {cell}"
        text = f"{cells[cell]['type']} {cell}"

        # an inverter in front of the pad hides the register behind it
        inputs = [b for p, bits in cells[cell]["connections"].items()
                  if cells[cell]["port_directions"].get(p) == "input" for b in bits]
        if cells[cell]["type"] == "TRELLIS_COMB" and len(inputs) == 1 and drivers.get(inputs[0]):
            behind, _ = drivers[inputs[0]][0]
            text += f" after {cells[behind]['type']} {behind}"
        return text

    def from_io_logic(bit):
        return any(cells[cell]["type"] in IO_LOGIC for cell, _ in drivers.get(bit, []))

    failures, bidirectional = [], 0
    for name, direction, bit in pins:
        if direction == "input":
            failures.append(f"{name}: input port, nothing leaves through it")
            continue
        pads = [cell for cell, port in users.get(bit, []) + drivers.get(bit, [])
                if cells[cell]["type"] == "TRELLIS_IO" and port == "B"]
        if len(pads) != 1:
            others = sorted({f"{cells[cell]['type']} {cell}"
                             for cell, _ in users.get(bit, []) + drivers.get(bit, [])})
            found = f"connected to {', '.join(others)}" if others else "connected to nothing"
            failures.append(f"{name}: {len(pads)} TRELLIS_IO pads, {found}")
            continue
        pad = pads[0]
        parameters = cells[pad].get("parameters", {})
        faults = []

        # data path
        data, register = connected(pad, "I"), connected(pad, "IOLDO")
        if data is not None:
            faults.append(f"I through fabric routing from {describe(data)}")
        elif register is None:
            faults.append("data input not connected")
        elif not from_io_logic(register):
            faults.append(f"IOLDO from {describe(register)}")
        elif parameters.get("DATAMUX_ODDR", "IOLDO") != "IOLDO":
            faults.append(f"DATAMUX_ODDR is {parameters['DATAMUX_ODDR']}")

        # tristate control
        enable, enable_register = connected(pad, "T"), connected(pad, "IOLTO")
        if direction == "inout" or parameters.get("DIR") == "BIDIR" or enable is not None \
                or enable_register is not None:
            bidirectional += 1
            if enable is not None:
                faults.append(f"T through fabric routing from {describe(enable)}")
            elif enable_register is None:
                faults.append("T not connected")
            elif not from_io_logic(enable_register):
                faults.append(f"IOLTO from {describe(enable_register)}")
            elif parameters.get("TRIMUX_TSREG", "IOLTO") != "IOLTO":
                faults.append(f"TRIMUX_TSREG is {parameters['TRIMUX_TSREG']}")

        if faults:
            failures.append(f"{name} ({pad}): {', and '.join(faults)}")

    for failure in failures:
        print("check_io_registers: FAIL", failure)
    print(f"check_io_registers: {len(pins)} pins ({bidirectional} tristated), "
          f"{len(pins) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
