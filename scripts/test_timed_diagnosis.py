#!/usr/bin/env python3
"""Test of the timed simulation's diagnosis rules (tests/timed/diagnosed.txt).

  test_timed_diagnosis.py RULES

A setup violation at a table macro shortly after a reset is diagnosed only
when the SRAM models' pin report puts it at a select or address of a port
that reads through the edge, and it must fail the run at a write input, with
a write set up, outside the reset window or at a pin that the report does
not identify. The same violation at a flip-flop is diagnosed. At a clock
gate it is diagnosed only when a made-up netlist shows every register behind
the gate cleared by the reset of the registers in its enable cone, and it
fails the run behind a register without that reset, with an enable of
another reset, of no reset or from a port, and outside the window. A rule
file whose reset rule covers every cell, or that leaves out the cells or the
pins, must be refused.
"""
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timed_simulation  # noqa: E402

FALLS = [1000.0]


def row(cell, at_ns, check="setup"):
    return {"time_ps": str(int(at_ns * 1000)), "instance": "u_case", "cell": cell, "check": check}


# A made-up violation at a road table: a pin changed 80 ps before the clock
# edge, given as the models print it.
MACRO = "u_road_table3.u_sram"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIMITS = {"SETUP": [0.103], "HOLD": [-0.056], "WIDTH": [0.9405], "PERIOD": [1.881]}


def macro_case(rules, edge_ns, pins, web0="1/1", port=0, matched=True, moved=()):
    """Rule, pin text and reasons of one setup violation at the road table, with the pins that changed there
    and those that changed 20 ps later."""
    windows, shift, problems = timed_simulation.macro_windows(LIMITS)
    edge_ps = int(round(edge_ns * 1000))
    event_ps = edge_ps - 80
    violation = {"time_ps": str(event_ps), "instance": MACRO, "cell": SRAM, "check": "setup",
                 "reference_ps": str(edge_ps), "event_ps": str(event_ps), "limit_ps": "103", "short_ps": "23"}
    output = [f"MACRO_WINDOW {timed_simulation.SCOPE}.{MACRO} setup {windows['setup']} hold {windows['hold']} "
              f"pulse {windows['pulse']}"]
    for pin, changed_ps in [(pin, event_ps + shift + (0 if matched else 1)) for pin in pins] + \
            [(pin, event_ps + shift + 20) for pin in moved]:
        output.append(f"MACRO_EDGE {timed_simulation.SCOPE}.{MACRO} port{port} edge {edge_ps} pin {pin} "
                      f"changed {changed_ps} web0 {web0 if port == 0 else 'none'}")
    reasons = problems + timed_simulation.macro_pins(output, [violation], {MACRO: SRAM}, windows, shift)
    return timed_simulation.diagnosis(violation, rules, FALLS), timed_simulation.pin_text(violation), reasons


# A made-up partition with one clock gate for each case. The gated registers
# are reset from rst_n through a buffer; valid is too, other_valid from
# other_rst_n, plain has no reset.
GATE_NETLIST = """
module lemvig_sector (clk, rst_n, other_rst_n, d, port_enable);
  input clk, rst_n, other_rst_n, d, port_enable;
  wire reset_buffered, valid, other_valid, plain, enable, other_enable, plain_enable, gated_held, gated_plain,
       gated_other, gated_port, gated_none, gated_leaf,
       q_held_a, q_held_b, q_plain_a, q_plain_b, q_other_a, q_port_a, q_none_a;
  sky130_fd_sc_hd__buf_4 reset_buffer (.A(rst_n), .X(reset_buffered));
  sky130_fd_sc_hd__sdfrtp_1 valid_reg (.CLK(clk), .D(d), .Q(valid), .RESET_B(reset_buffered), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__sdfrtp_1 other_reg (.CLK(clk), .D(d), .Q(other_valid), .RESET_B(other_rst_n), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__sdfxtp_1 plain_reg (.CLK(clk), .D(d), .Q(plain), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__and2_1 enable_and (.A(valid), .B(plain), .X(enable));
  sky130_fd_sc_hd__and2_1 other_and (.A(valid), .B(other_valid), .X(other_enable));
  sky130_fd_sc_hd__inv_1 plain_inv (.A(plain), .Y(plain_enable));
  sky130_fd_sc_hd__sdlclkp_2 gate_held (.CLK(clk), .GATE(enable), .GCLK(gated_held), .SCE(d));
  sky130_fd_sc_hd__clkbuf_4 leaf_buffer (.A(gated_held), .X(gated_leaf));
  sky130_fd_sc_hd__sdfrtp_1 held_a (.CLK(gated_leaf), .D(d), .Q(q_held_a), .RESET_B(reset_buffered), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__sdfrtp_1 held_b (.CLK(gated_held), .D(d), .Q(q_held_b), .RESET_B(rst_n), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__sdlclkp_2 gate_plain_sink (.CLK(clk), .GATE(enable), .GCLK(gated_plain), .SCE(d));
  sky130_fd_sc_hd__sdfrtp_1 plain_a (.CLK(gated_plain), .D(d), .Q(q_plain_a), .RESET_B(reset_buffered), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__sdfxtp_1 plain_b (.CLK(gated_plain), .D(d), .Q(q_plain_b), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__sdlclkp_2 gate_other_reset (.CLK(clk), .GATE(other_enable), .GCLK(gated_other), .SCE(d));
  sky130_fd_sc_hd__sdfrtp_1 other_a (.CLK(gated_other), .D(d), .Q(q_other_a), .RESET_B(reset_buffered), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__sdlclkp_2 gate_port (.CLK(clk), .GATE(port_enable), .GCLK(gated_port), .SCE(d));
  sky130_fd_sc_hd__sdfrtp_1 port_a (.CLK(gated_port), .D(d), .Q(q_port_a), .RESET_B(reset_buffered), .SCD(d), .SCE(d));
  sky130_fd_sc_hd__sdlclkp_2 gate_no_reset (.CLK(clk), .GATE(plain_enable), .GCLK(gated_none), .SCE(d));
  sky130_fd_sc_hd__sdfrtp_1 none_a (.CLK(gated_none), .D(d), .Q(q_none_a), .RESET_B(reset_buffered), .SCD(d), .SCE(d));
endmodule
"""


def gate_cases(rules, folder):
    """Rule of a setup violation at each made-up clock gate, 10 ns after the reset and 40 ns after it."""
    path = os.path.join(folder, "gates.v")
    with open(path, "w") as handle:
        handle.write(GATE_NETLIST)
    partition = timed_simulation.netlist.read_netlist(path)["lemvig_sector"]
    names = [f"u_sector2.{name}" for name in ("gate_held", "gate_plain_sink", "gate_other_reset", "gate_port",
                                              "gate_no_reset")]
    verdicts = timed_simulation.gate_verdicts({"top": timed_simulation.netlist.Module("lemvig_tf"),
                                               "partition": partition}, names)
    found = {}
    for name in names:
        for at_ns in (1010.0, 1040.0):
            violation = row("sky130_fd_sc_hd__sdlclkp_2", at_ns)
            violation["instance"] = name
            violation["gate"] = verdicts[name]
            found[(name.split(".")[1], at_ns)] = timed_simulation.diagnosis(violation, rules, FALLS)
    return found, verdicts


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

    # pins of macro violations after a reset
    cases = [
        ("write data with a write set up", (1010.0, ["din0[5]"], "1/0"), "pin din0[5] (port 0, web0 1/0, may write)", None),
        ("write enable after a reset", (1010.0, ["web0"], "1/0"), "pin web0 (port 0, web0 1/0, may write)", None),
        ("port-0 select with a write set up", (1010.0, ["csb0"], "0/0"), "pin csb0 (port 0, web0 0/0, may write)", None),
        ("write data while port 0 reads", (1010.0, ["din0[5]"], "1/1"), "pin din0[5] (port 0, web0 1/1)", None),
        ("port-1 select after a reset", (1010.0, ["csb1"], "1/1", 1), "pin csb1 (port 1, read only)", "reset_read"),
        ("port-1 address after a reset", (1010.0, ["addr1[4]"], "1/1", 1), "pin addr1[4] (port 1, read only)",
         "reset_read"),
        ("port-0 select with web0 high", (1010.0, ["csb0"], "1/1"), "pin csb0 (port 0, web0 1/1)", "reset_read"),
        ("port-0 address with web0 high", (1010.0, ["addr0[8]"], "1/1"), "pin addr0[8] (port 0, web0 1/1)",
         "reset_read"),
        ("port-0 address with web0 moving", (1010.0, ["addr0[8]"], "1/1", 0, True, ["web0"]),
         "pin addr0[8] (port 0, web0 1/1, may write)", None),
        ("port-1 select after the window", (1040.0, ["csb1"], "1/1", 1), "pin csb1 (port 1, read only)", None),
        ("two candidates, one a write input", (1010.0, ["csb0", "din0[1]"], "1/1"),
         "pin csb0 (port 0, web0 1/1) or din0[1] (port 0, web0 1/1)", None),
    ]
    for name, arguments, want_pin, want_rule in cases:
        try:
            rule, pin, reasons = macro_case(rules, *arguments)
        except Exception as error:
            rule, pin, reasons = f"error {type(error).__name__}: {error}", None, []
        expect(f"macro {name}: rule", rule, want_rule)
        if want_pin:
            expect(f"macro {name}: pin", pin, want_pin)
        expect(f"macro {name}: pin report", reasons, [])
    try:
        rule, pin, reasons = macro_case(rules, 1010.0, ["csb1"], "1/1", 1, matched=False)
        failed = bool(reasons) and all("no pin of the macro changed there" in reason for reason in reasons)
    except Exception as error:
        rule, pin, failed = f"error {type(error).__name__}: {error}", None, False
    expect("macro pin not identified: rule", rule, None)
    expect("macro pin not identified: pin", pin, "pin not identified")
    expect("macro pin not identified: the run fails", failed, True)
    for name, lines in (("without its window line", []), ("with an edge it did not cover", ["window", "uncovered"])):
        try:
            windows, shift, _ = timed_simulation.macro_windows(LIMITS)
            texts = {"window": f"MACRO_WINDOW {timed_simulation.SCOPE}.{MACRO} setup {windows['setup']} "
                               f"hold {windows['hold']} pulse {windows['pulse']}",
                     "uncovered": f"MACRO_EDGE {timed_simulation.SCOPE}.{MACRO} port0 edge 1010000 window not covered"}
            failed = bool(timed_simulation.macro_pins([texts[line] for line in lines], [], {MACRO: SRAM}, windows, shift))
        except Exception as error:
            failed = f"error {type(error).__name__}: {error}"
        expect(f"a pin report {name} fails the run", failed, True)

    # clock gates after a reset
    with tempfile.TemporaryDirectory() as folder:
        try:
            found, verdicts = gate_cases(rules, folder)
        except Exception as error:
            found, verdicts = {}, {}
            expect("clock gate cases run", f"error {type(error).__name__}: {error}", None)
        for name in sorted(verdicts):
            print(f"  {name}: {verdicts[name][1]}")
        for (name, at_ns), want in ((("gate_held", 1010.0), "reset_gate"), (("gate_held", 1040.0), None),
                                    (("gate_plain_sink", 1010.0), None), (("gate_other_reset", 1010.0), None),
                                    (("gate_port", 1010.0), None), (("gate_no_reset", 1010.0), None)):
            expect(f"clock gate {name} at {at_ns:g} ns", found.get((name, at_ns), "not run"), want)
    expect("gate held by its reset, at a flip-flop rule's cells",
           timed_simulation.diagnosis(dict(row("sky130_fd_sc_hd__sdlclkp_2", 1010.0), gate=(True, "")),
                                      {name: rule for name, rule in rules.items() if name != "reset_gate"}, FALLS), None)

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
        for name, text in (("reset_read without pins", "reset_read setup,hold 25 sky130_sram_* the reads are cut\n"),
                           ("pins at the flip-flops", "reset_assertion setup,hold 25 sky130_fd_sc_hd__*df* pins=D the flops\n"),
                           ("pins without a reason", "reset_read setup,hold 25 sky130_sram_* pins=csb1\n")):
            bad = os.path.join(folder, "bad.txt")
            with open(bad, "w") as handle:
                handle.write(text)
            try:
                timed_simulation.read_diagnosed(bad)
                refused = False
            except ValueError:
                refused = True
            expect(f"a rule of {name} is refused", refused, True)

    if failures:
        print(f"test_timed_diagnosis: {len(failures)} failed")
        return 1
    print("test_timed_diagnosis: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
