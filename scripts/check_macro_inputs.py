#!/usr/bin/env python3
"""Every SRAM macro input is a constant or comes from a register with no asynchronous reset.

A register with an asynchronous clear changes as soon as reset asserts, which can move an address or enable inside
the macro's hold window. Reads a structural netlist (synthesized or placed), traces each macro input back through
buffers, delay cells and inverters, and fails on any other driver.
Usage: check_macro_inputs.py NETLIST.v
"""
import re
import sys

PASS_THROUGH = re.compile(r"^sg13g2_(buf_|dlygate|dlyb|inv_|clkbuf_)")
REGISTER = re.compile(r"^sg13g2_s?df")
TIE_HIGH = re.compile(r"^sg13g2_tiehi$")
TIE_LOW = re.compile(r"^sg13g2_tielo$")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_PINS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "GCLK"}


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
        return parts
    return [expression]


def read_netlist(path):
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = split_bits(expression)
        instances.append((master, name, pins))
    if not instances:
        sys.exit(f"{path}: no cell instance found")
    return instances


def main():
    instances = read_netlist(sys.argv[1])
    driver = {}
    for master, name, pins in instances:
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    driver[bit] = (master, name, pins, pin)
    tie_high = {bit for bit, (master, *_rest) in driver.items() if TIE_HIGH.match(master)}
    macros = [(m, n, p) for m, n, p in instances if MACRO.match(m)]
    if not macros:
        sys.exit("no SRAM macro in the netlist")
    failures = []
    checked = 0
    for master, name, pins in macros:
        for pin, bits in pins.items():
            if pin in CLOCK_PINS or pin.endswith("DOUT"):
                continue
            for index, bit in enumerate(bits):
                checked += 1
                net = bit
                for _hop in range(64):
                    if re.match(r"^\d+'[bh]", net):
                        source = ("constant",)
                        break
                    source = driver.get(net)
                    if source is None:
                        failures.append(f"{name}/{pin}[{index}]: net {net} has no driver")
                        break
                    if PASS_THROUGH.match(source[0]):
                        net = source[2]["A"][0]
                        continue
                    break
                else:
                    failures.append(f"{name}/{pin}[{index}]: more than 64 buffers")
                    continue
                if source is None or source[0] == "constant":
                    continue
                cell, instance, cell_pins, _out = source
                if TIE_HIGH.match(cell) or TIE_LOW.match(cell):
                    continue
                if not REGISTER.match(cell):
                    failures.append(f"{name}/{pin}[{index}]: driven by {cell} {instance}, not a register")
                    continue
                for clear in ("RESET_B", "SET_B"):
                    if clear in cell_pins and cell_pins[clear][0] not in tie_high \
                            and cell_pins[clear][0] not in ("1'b1", "1'h1"):
                        failures.append(f"{name}/{pin}[{index}]: register {instance} has {clear} on "
                                        f"{cell_pins[clear][0]}")
    for line in failures:
        print("fail", line)
    print(f"check_macro_inputs: {len(macros)} macros, {checked} input bits, {len(failures)} failed")
    sys.exit(1 if failures or checked == 0 else 0)


if __name__ == "__main__":
    main()
