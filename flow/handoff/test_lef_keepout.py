# Test of lef_keepout.py on small abstracts written here: the cut of a whole-outline obstruction passes the
# check, and the check fails on an opening shifted east (the fixed box of the 360.72 um die on a 350.352 um
# one, which left 10.4 by 60 um of the corner obstructed), on one shifted north, on one 10 um too wide and on
# an obstruction that reaches into the corner.
# Run as: python3 flow/handoff/test_lef_keepout.py

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lef_keepout.py")
WIDTH, HEIGHT = 350.352, 194.67


def abstract(rects):
    obs = "\n".join(f"    LAYER {layer} ;\n" + "\n".join(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"
                                                        for x0, y0, x1, y1 in boxes)
                    for layer, boxes in rects.items())
    return (f"VERSION 5.8 ;\nMACRO cdeq_top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {WIDTH:g} BY {HEIGHT:g} ;\n"
            f"  OBS\n{obs}\n  END\nEND cdeq_top\nEND LIBRARY\n")


def run(mode, text):
    with tempfile.NamedTemporaryFile("w", suffix=".lef", delete=False) as lef:
        lef.write(text)
    result = subprocess.run([sys.executable, SCRIPT, mode, lef.name], capture_output=True, text=True)
    os.unlink(lef.name)
    return result.returncode, (result.stdout + result.stderr).strip()


def around(x0, y0, x1, y1):
    """The outline less the box x0..x1, y0..y1 on the south edge, as the cut would leave it"""
    return [(0, 0, x0, HEIGHT), (x1, 0, WIDTH, HEIGHT), (x0, y1, x1, HEIGHT)]


whole = {layer: [(0, 0, WIDTH, HEIGHT)] for layer in ("M1", "M4", "M7")}
east = WIDTH - 60
cases = [
    ("cut of whole-outline obstructions", "cut", abstract(whole), 0),
    ("opening of the old die, x 300.72 to 360.72", "check",
     abstract({layer: around(300.72, 0, WIDTH, 60) for layer in whole}), 1),
    ("opening shifted 5 um north", "check",
     abstract({"M1": [(0, 0, east, HEIGHT), (east, 0, WIDTH, 5), (east, 65, WIDTH, HEIGHT)]}), 1),
    ("obstruction reaching 1 um into the corner", "check",
     abstract({"M1": around(east, 0, WIDTH, 60) + [(east - 2, 0, east + 1, 10)]}), 1),
    ("opening 10 um wider to the west", "check",
     abstract({layer: around(east - 10, 0, WIDTH, 60) for layer in whole}), 1),
    ("exact opening", "check", abstract({layer: around(east, 0, WIDTH, 60) for layer in whole}), 0),
]

failed = 0
for name, mode, text, expected in cases:
    code, output = run(mode, text)
    ok = (code == 0) == (expected == 0) and (expected == 0 or "FAIL" in output)
    failed += not ok
    print(f"{'pass' if ok else 'FAIL'} {name}: {mode} {'passed' if code == 0 else 'failed'}, expected to "
          f"{'pass' if expected == 0 else 'fail'}: {output.splitlines()[-1] if output else '(no output)'}")
print(f"lef_keepout tests: {len(cases) - failed} of {len(cases)} as expected")
sys.exit(1 if failed else 0)
