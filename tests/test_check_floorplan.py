import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "scripts", "check_floorplan.py")


def run(placed, floorplan, lefs):
    result = subprocess.run([sys.executable, CHECK, "--def", placed, "--floorplan-def", floorplan,
                             "--lef", *lefs], capture_output=True, text=True)
    return result.returncode, result.stdout


def moved_pin(text, pin, x):
    # the pin's PLACED point goes to the given x, which puts it on another edge
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )(\w+)",
                         re.S)
    changed, count = pattern.subn(lambda m: m.group(1) + str(x) + m.group(3) + "W", text, count=1)
    assert count == 1, f"pin {pin} not found"
    return changed


def turned_macro(text, key):
    pattern = re.compile(r"(- \S*" + key + r"\S* fakeram7_64x256 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )FN")
    changed, count = pattern.subn(lambda m: m.group(1) + "N", text, count=1)
    assert count == 1, f"no {key} macro found"
    return changed


def narrowed_strip(text, name):
    # the strip keeps its lower edge but ends a micron above it
    pattern = re.compile(r"(- " + name + r" \( -?\d+ (-?\d+) \) \( -?\d+ )(-?\d+)")
    changed, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 1000), text, count=1)
    assert count == 1, f"region {name} not found"
    return changed


def switched_cell_in_strip(text, strip):
    # the first switched cell goes to the lower left corner of an always-on strip
    region = re.search(r"- " + strip + r" \( (-?\d+) (-?\d+) \)", text)
    pattern = re.compile(r"(- u_core/\S+ (?!fake)\S+ \+ PLACED \( )-?\d+ -?\d+( \) )")
    changed, count = pattern.subn(lambda m: m.group(1) + region.group(1) + " " + region.group(2) + m.group(2),
                                  text, count=1)
    assert count == 1, "no placed switched cell found"
    return changed


def always_on_cell_unpowered(text):
    # the first cell on VDD_AON loses its supply pin
    pattern = re.compile(r"(- VDD_AON \( PIN VDD_AON \) )\( (\S+) VDD \) ")
    changed, count = pattern.subn(lambda m: m.group(1), text, count=1)
    assert count == 1, "no cell on VDD_AON found"
    return changed


def bump_half_pitch(text):
    # the first VSS landing moves 25 um east, half the bump pitch, as in the map of release 1.1
    start = text.index("- VSS + NET VSS")
    pattern = re.compile(r"(\+ FIXED \( )(-?\d+)( -?\d+ \) N)")
    found = pattern.search(text, start)
    assert found, "no VSS landing found"
    return text[:found.start()] + found.group(1) + str(int(found.group(2)) + 25000) + found.group(3) + \
        text[found.end():]


def main():
    placed, floorplan, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(placed) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+) (\d+) \)", text)
    cases = [
        ("good layout", text, 0, None),
        ("credit output on the east edge", moved_pin(text, "mesh_req_credit", int(die.group(1))), 1,
         "pin mesh_req_credit is on the east edge, expected west"),
        ("completion macro not mirrored", turned_macro(text, "cpl"), 1, "expected MY"),
        ("east clamps outside their strip", narrowed_strip(text, "aon_east"), 1,
         "outside the east always-on strip"),
        ("switched cell in the west strip", switched_cell_in_strip(text, "aon_west"), 1,
         "stands outside the region of its supply"),
        ("always-on cell off VDD_AON", always_on_cell_unpowered(text), 1, "expected VDD_AON"),
        ("bumps at half the pitch", bump_half_pitch(text), 1, "under the 50 um pitch"),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, content, status, message in cases:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(content)
            code, output = run(path, floorplan, lefs)
            good = code == status and (message is None or message in output)
            print(f"{'PASS' if good else 'FAIL'}: {name} (exit {code})")
            failures = [line for line in output.splitlines() if line.startswith("FAIL:")]
            for line in failures[:3]:
                print("  " + line)
            if len(failures) > 3:
                print(f"  ({len(failures) - 3} more)")
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
