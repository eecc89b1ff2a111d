#!/usr/bin/env python3
"""Test of gate_table_clocks.py on the small netlist in tests/cases/gate_table_clocks.

It gates the clocks of two tables, checks every new gate against the macro
pins that it serves, and checks that every test enable stays tied low. Then it gives
the script netlists on which it must refuse, each made from the good one by
one edit.
"""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import gate_table_clocks  # noqa: E402

SCRIPT = os.path.join(HERE, "gate_table_clocks.py")
CASES = os.path.join(HERE, "..", "tests", "cases", "gate_table_clocks")
LIBERTY = [os.path.join(CASES, "cells.lib"), os.path.join(CASES, "macro.lib")]
MACRO = "test_table_2x4"

failures = 0


def verdict(name, ok, detail=""):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not ok:
        failures += 1


def run(netlist_text, folder, name, extra=()):
    source = os.path.join(folder, f"{name}.v")
    output = os.path.join(folder, f"{name}.out.v")
    with open(source, "w") as handle:
        handle.write(netlist_text)
    command = [sys.executable, SCRIPT, "--top", "tables", "--netlist", source, "--output", output,
               "--macro", MACRO, "--expect-macros", "2"]
    for path in LIBERTY:
        command += ["--liberty", path]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result, output


def check_good(text, folder):
    result, output = run(text, folder, "good")
    verdict("good netlist accepted", result.returncode == 0, result.stderr.strip())
    if result.returncode != 0:
        return None
    verdict("summary", "4 macro clock gates, test enables of these and of 2 other gates tied low" in result.stdout,
            result.stdout.strip())

    cells = {}
    for path in LIBERTY:
        cells.update(gate_table_clocks.read_liberty(path))
    with open(output) as handle:
        gated = gate_table_clocks.Netlist(handle.read(), "tables", cells)
    by_output = {}
    for item in gated.instances:
        for pin in ("GCLK", "Y"):
            if pin in item["pins"]:
                by_output[item["pins"][pin]["bits"][0]] = item
    names = {item["name"] for item in gated.instances}

    # each macro clock pin behind its own gate
    for macro in (item for item in gated.instances if item["cell"] == MACRO):
        for clock_pin, select_pin in gate_table_clocks.MACRO_PORTS:
            clock = macro["pins"][clock_pin]["bits"][0]
            select = macro["pins"][select_pin]["bits"][0]
            gate = by_output.get(clock)
            label = f"{macro['name'][1:]}.{clock_pin}"
            if gate is None or gate["cell"] != "sky130_fd_sc_hd__sdlclkp_4":
                verdict(f"{label} behind a clock gate", False)
                continue
            inverter = by_output.get(gate["pins"]["GATE"]["bits"][0])
            verdict(f"{label} gate takes the clock", gate["pins"]["CLK"]["bits"] == ["clk"])
            verdict(f"{label} gate test enable tied low", gate["pins"]["SCE"]["bits"] == ["_00_"])
            verdict(f"{label} gate enable is {select_pin} inverted",
                    inverter is not None and inverter["cell"] == "sky130_fd_sc_hd__inv_1"
                    and inverter["pins"]["A"]["bits"] == [select])
            index = clock_pin[-1]
            verdict(f"{label} names", gate["name"] == f"{macro['name']}_clock_gate{index}"
                    and inverter is not None and inverter["name"] == f"{macro['name']}_select_inverter{index}")

    # inferred gates and tie cells as they were
    for name, tie in (("clockgate$_1", "_00_"), ("clockgate$_2", "_02_")):
        gate = next(item for item in gated.instances if item["name"] == name)
        verdict(f"{name} test enable still tied low", gate["pins"]["SCE"]["bits"] == [tie])
    verdict("tie cells kept", "_10_" in names and "_11_" in names)
    return output


def main():
    with open(os.path.join(CASES, "good.v")) as handle:
        good = handle.read()
    with tempfile.TemporaryDirectory() as folder:
        output = check_good(good, folder)

        # refusals
        cases = [
            ("constant chip select", good.replace(".csb0(select[2])", ".csb0(_01_)"), (), "csb0 is constant"),
            ("chip select from a tie through a buffer", good.replace(".csb0(select[2])", ".csb0(_03_)"), (),
             "csb0 is constant"),
            ("missing chip select", good.replace("    .csb1(\\u_table1.select1_n ),\n", ""), (),
             "has no chip select on csb1"),
            ("test enable tied high", good.replace(".SCE(_00_)", ".SCE(_01_)"), (), "not tied low"),
            ("test enable on logic", good.replace(".SCE(_00_)", ".SCE(write)"), (), "not tied low"),
            ("wrong macro count", good, ("--expect-macros", "3"), "not 3"),
            ("test enable left open", good.replace(".SCE(_00_)", ".SCE(_02_)").replace("    .LO(_00_)\n", "")
             .replace("    .LO(_02_)", "    .LO()").replace(".SCE(_02_)", ".SCE()"), (), "not tied low"),
            ("clock pin already gated", open(output).read() if output else good, (),
             "already comes from a clock gate"),
        ]
        for index, (name, text, extra, reason) in enumerate(cases):
            if text == good and not extra:
                verdict(f"refuses: {name}", False, "the edit changed nothing")
                continue
            result, written = run(text, folder, f"bad{index}", extra)
            verdict(f"refuses: {name}", result.returncode == 1 and reason in result.stderr
                    and not os.path.exists(written), result.stderr.strip() or "accepted")

    print(f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
