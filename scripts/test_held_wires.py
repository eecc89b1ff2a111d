#!/usr/bin/env python3
"""Test of held_wires.py on a small made-up design.

  test_held_wires.py TECH.lef CELLS.lef

It splits a design with a net to route, a held net (a non-default rule, a
tapered segment, a via, patches, one with two odd sides) and two nets over
a new cell's pin, checks the special shapes against the regular wiring's
shapes worked out by hand, routes by editing the scratch file as a router
would, splices, and checks that every held net keeps its text. Then it
gives the script bad inputs, each of which must stop it.
"""
import os
import re
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'held_wires.py')

DESIGN = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER met1 WIDTH 140 SPACING 400
      + LAYER met2 WIDTH 280 SPACING 640
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u_new sky130_fd_sc_hd__inv_1 + PLACED ( 10000 10000 ) N ;
    - u_old sky130_fd_sc_hd__inv_1 + PLACED ( 40000 10000 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 ) ;
END SPECIALNETS
NETS 5 ;
    - h1 ( u_old A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED met2 ( 20000 20000 ) ( * 25000 ) M2M3_PR
      NEW met1 TAPER ( 19000 20000 ) ( 20000 * )
      NEW met1 ( 20000 20000 ) RECT ( -50 -100 51 100 )
      NEW met1 ( 30000 30000 ) RECT ( 0 0 35 15 ) ;
    - m1 ( u_old Y ) + USE SIGNAL
      + ROUTED met1 ( 9000 11200 ) ( 12000 * ) ;
    - m2 ( u_new Y ) + USE SIGNAL
      + ROUTED met1 ( 9000 11100 ) ( 11000 * ) ;
    - r1 ( u_new A ) + USE SIGNAL ;
    - far ( u_old A ) + USE SIGNAL
      + ROUTED met1 ( 60000 60000 ) ( 61000 * ) ;
END NETS
END DESIGN
"""

# Shapes of h1 as the regular wiring gives them: a segment reaches half its
# width past each end; met2 is 280 wide by the rule, met1 TAPER 140 by
# default; the odd patch comes as two rectangles that overlap.
H1_EXPECTED = {
    ('via', 'M2M3_PR', 20000, 25000),
    ('met2', 19860, 19860, 20140, 25140),
    ('met1', 18930, 19930, 20070, 20070),
    ('met1', 19950, 19900, 20051, 20100),
    ('met1', 30000, 30000, 30034, 30015),
    ('met1', 30001, 30000, 30035, 30015),
}
FAR_EXPECTED = {('met1', 59930, 59930, 61070, 60070)}

failures = 0


def verdict(name, ok, detail=''):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not ok:
        failures += 1


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}\n")
    return text[start:end]


def entry(text, section_name, net):
    body = section(text, section_name)
    match = re.search(rf"\n    - {re.escape(net)} .*?;(?=\n    - |\n?$)", body, re.S)
    return match.group(0).strip() if match else None


def special_shapes(text):
    shapes = set()
    for x, y, via in re.findall(r"(?:ROUTED|NEW) \S+ 0 \( (\d+) (\d+) \) (\S+)", text):
        shapes.add(('via', via, int(x), int(y)))
    for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.add((layer, *map(int, box)))
    return shapes


def main(tech, cells):
    folder = tempfile.mkdtemp(prefix='held_wires_')
    edit = os.path.join(folder, 'edit.def')
    route = os.path.join(folder, 'route.txt')
    start = os.path.join(folder, 'start.txt')
    scratch = os.path.join(folder, 'scratch.def')
    open(edit, 'w').write(DESIGN)
    open(route, 'w').write('r1\n')
    open(start, 'w').write('u_old\n')

    result = run('split', edit, route, tech, cells, start, scratch)
    verdict('split runs', result.returncode == 0, result.stdout.strip() + result.stderr.strip())
    if result.returncode:
        return
    text = open(scratch).read()
    h1 = entry(text, 'SPECIALNETS', 'h1')
    verdict('held net is special', h1 is not None)
    if h1:
        got = special_shapes(h1)
        verdict('held net shapes', got == H1_EXPECTED, f"got {sorted(got)}")
        verdict('held net keeps its use', '+ USE CLOCK' in h1)
    far = entry(text, 'SPECIALNETS', 'far')
    verdict('far net shapes', far is not None and special_shapes(far) == FAR_EXPECTED)
    movable = open(os.path.join(folder, 'movable.txt')).read().split()
    verdict('nets over the new pin are movable', sorted(movable) == ['m1', 'm2'], f"got {movable}")
    verdict('movable nets keep their wiring', '+ ROUTED met1 ( 9000 11200 )' in (entry(text, 'NETS', 'm1') or ''))
    verdict('net to route stays a net', entry(text, 'NETS', 'r1') is not None)
    verdict('power net stays', entry(text, 'SPECIALNETS', 'VPWR') is not None)

    # a router's result: r1 routed, m1 written again with the same shapes in
    # another form, m2 moved
    routed_text = text.replace(
        "    - r1 ( u_new A ) + USE SIGNAL ;",
        "    - r1 ( u_new A ) + USE SIGNAL\n      + ROUTED met1 ( 10485 11500 ) ( 15000 * ) ;")
    routed_text = routed_text.replace(
        "+ ROUTED met1 ( 9000 11200 ) ( 12000 * ) ;",
        "+ ROUTED met1 ( 12000 11200 ) ( 9000 11200 ) ;")
    routed_text = routed_text.replace(
        "+ ROUTED met1 ( 9000 11100 ) ( 11000 * ) ;",
        "+ ROUTED met1 ( 9000 10800 ) ( 11000 * ) ;")
    routed = os.path.join(folder, 'routed_scratch.def')
    out = os.path.join(folder, 'routed.def')
    open(routed, 'w').write(routed_text)
    result = run('splice', edit, routed, tech, out)
    verdict('splice runs', result.returncode == 0, result.stdout.strip() + result.stderr.strip())
    if result.returncode:
        return
    final = open(out).read()
    for net in ('h1', 'm1', 'far'):
        verdict(f"{net} keeps its text", entry(final, 'NETS', net) == entry(DESIGN, 'NETS', net))
    verdict('routed net comes back', '( 10485 11500 ) ( 15000 * )' in (entry(final, 'NETS', 'r1') or ''))
    verdict('moved net comes back moved', '( 9000 10800 )' in (entry(final, 'NETS', 'm2') or ''))
    moved = open(os.path.join(folder, 'moved.txt')).read().split()
    verdict('moved nets listed', moved == ['m2'], f"got {moved}")
    verdict('special nets as before', section(final, 'SPECIALNETS') == section(DESIGN, 'SPECIALNETS'))
    verdict('net count', 'NETS 5 ;' in final)

    # bad inputs, each of which must stop the script
    cases = {
        'unknown via': DESIGN.replace('M2M3_PR', 'NO_SUCH_VIA'),
        'diagonal segment': DESIGN.replace('( 60000 60000 ) ( 61000 * )', '( 60000 60000 ) ( 61000 61000 )'),
        'style': DESIGN.replace('NEW met1 TAPER', 'NEW met1 STYLE 1'),
    }
    for name, bad in cases.items():
        open(edit, 'w').write(bad)
        result = run('split', edit, route, tech, cells, start, scratch)
        verdict(f"bad case refused: {name}", result.returncode != 0, result.stderr.strip())
    open(edit, 'w').write(DESIGN)
    open(route, 'w').write('m1\n')
    result = run('split', edit, route, tech, cells, start, scratch)
    verdict('bad case refused: net to route has wires', result.returncode != 0, result.stderr.strip())
    open(route, 'w').write('r1\n')
    result = run('split', edit, route, tech, cells, start, scratch)
    open(routed, 'w').write(open(scratch).read().replace('    - far ', '    - gone '))
    result = run('splice', edit, routed, tech, out)
    verdict('bad case refused: held net lost in routing', result.returncode != 0, result.stderr.strip())


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
    print(f"held wires test: {'passed' if failures == 0 else f'{failures} failed'}")
    sys.exit(1 if failures else 0)
