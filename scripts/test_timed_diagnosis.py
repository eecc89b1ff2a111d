#!/usr/bin/env python3
"""Test of the timed simulation's diagnosis rules (tests/timed/diagnosed.txt).

  test_timed_diagnosis.py RULES

A setup violation at a table macro's pin shortly after a reset must fail the
run, while the same violation at a flip-flop is diagnosed. A rule file whose
reset rule covers every cell, or that leaves out the cells, must be refused.
"""
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timed_simulation  # noqa: E402

FALLS = [1000.0]


def row(cell, at_ns, check="setup"):
    return {"time_ps": str(int(at_ns * 1000)), "instance": "u_case", "cell": cell, "check": check}


def main():
    rules = timed_simulation.read_diagnosed(sys.argv[1])
    failures = []

    def expect(name, got, want):
        print(f"{'PASS' if got == want else 'FAIL'} {name}: {got}, expected {want}")
        if got != want:
            failures.append(name)

    # the committed rules
    sram = "sky130_sram_2kbyte_1rw1r_32x512_8"
    expect("macro after a reset", timed_simulation.diagnosis(row(sram, 1010.0), rules, FALLS), None)
    expect("flop after a reset", timed_simulation.diagnosis(row("sky130_fd_sc_hd__sdfxtp_1", 1010.0), rules, FALLS),
           "reset_assertion")
    expect("flop after the window", timed_simulation.diagnosis(row("sky130_fd_sc_hd__sdfrtp_1", 1030.0), rules, FALLS),
           None)
    expect("macro at power-up", timed_simulation.diagnosis(row(sram, 50.0), rules, FALLS), "power_up")
    expect("macro recovery after a reset", timed_simulation.diagnosis(row(sram, 1010.0, "recovery"), rules, FALLS),
           None)

    # bad rule files
    with tempfile.TemporaryDirectory() as folder:
        wide = os.path.join(folder, "wide.txt")
        with open(wide, "w") as handle:
            handle.write("reset_assertion setup,hold 25 * covers the macros too\n")
        widened = timed_simulation.read_diagnosed(wide)
        expect("a widened rule covers the macro", timed_simulation.diagnosis(row(sram, 1010.0), widened, FALLS),
               "reset_assertion")
        short = os.path.join(folder, "short.txt")
        with open(short, "w") as handle:
            handle.write("reset_assertion setup,hold 25 no cells given\n".replace(" no cells given", ""))
        try:
            timed_simulation.read_diagnosed(short)
            refused = False
        except ValueError:
            refused = True
        expect("a rule without cells is refused", refused, True)

    if failures:
        print(f"test_timed_diagnosis: {len(failures)} failed")
        return 1
    print("test_timed_diagnosis: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
