import os
import re
import shutil
import subprocess
import sys

cases = sys.argv[1] if len(sys.argv) > 1 else "build/ir_dev/cases"
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef")

LAYOUT = """VERSION 5.8 ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
ROW ROW_1 CoreSite 100000 100000 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 100000 103780 FS DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 200000 300000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 50000 400000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 950000 400000 ) N ;
END PINS
END DESIGN
"""


def voltages(nominal):
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    for i in range(400):
        x, y = 100 + (i % 40) * 15, 100 + (i // 40) * 50
        lines.append("cell_%d,VDD,Metal1,%.4f,%.4f,%.6f" % (i, x, y, nominal - 1e-5 * (x + y) * (1 if nominal else -1)))
    return "\n".join(lines) + "\n"


def make_case(name, vdd=None, vss=None, log=True):
    folder = os.path.join(cases, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "ir"))
    files = {"VDD.voltage.csv": voltages(1.2) if vdd is None else vdd,
             "VSS.voltage.csv": voltages(0.0) if vss is None else vss}
    if log:
        files["VDD.log"] = "Supply voltage   : 1.20e+00 V\n"
    for file, text in files.items():
        if text is not False:
            open(os.path.join(folder, "ir", file), "w").write(text)
    open(os.path.join(folder, "layout.def"), "w").write(LAYOUT)
    return folder


def run(folder):
    result = subprocess.run([sys.executable, "scripts/ir_map.py", folder, os.path.join(folder, "layout.def"),
                             os.path.join(folder, "maps"), "--lef", sram_lef], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# GOOD INPUT
code, output = run(make_case("good"))
if code != 0 or "VDD: worst drop" not in output:
    sys.exit("ir map failed on good input:\n" + output)
print("good input: maps drawn")

# BAD INPUTS
good = voltages(1.2)
truncated = good[:good.rindex("\n", 0, len(good) - 1) + 18]
bad = {
    "truncated": (dict(vdd=truncated), r"VDD\.voltage\.csv:\d+: cannot parse"),
    "empty": (dict(vss=""), r"VSS\.voltage\.csv is empty"),
    "header_only": (dict(vss=good.split("\n")[0] + "\n"), r"VSS\.voltage\.csv has a header and no nodes"),
    "missing_rail": (dict(vss=False), r"VSS\.voltage\.csv is missing"),
    "no_supply": (dict(log=False), r"VDD\.log is missing"),
}
misses = 0
for name, (change, message) in bad.items():
    code, output = run(make_case(name, **change))
    if code == 0 or not re.search(message, output):
        print("%s: MISSED, exit %d\n%s" % (name, code, output))
        misses += 1
    else:
        print("%s: fails as it must, exit %d: %s" % (name, code, output.strip().splitlines()[-1]))
sys.exit(1 if misses else 0)
