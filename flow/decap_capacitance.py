"""Capacitance and leakage of the kit's decap cells, from the circuit simulator at each corner.

The cells' transistor netlists and the MOS models are read from the kit where they lie. Each cell
is biased at the corner's supply, and its capacitance is taken from the current of a small-signal
source at 10 MHz; its leakage from the DC current.
"""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile

CORNERS = {
    "slow": ("mos_ss", 1.08, 125.0, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    "typ": ("mos_tt", 1.20, 25.0, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    "fast": ("mos_ff", 1.32, -40.0, "sg13g2_stdcell_fast_1p32V_m40C.lib"),
}
FREQUENCY = 10e6

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
parser.add_argument("--expect", nargs="*", default=[], metavar="CELL=FF",
                    help="capacitance stated for the typical corner; the run fails beyond 1%% of it")
parser.add_argument("--out", help="table written here as well")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL decap capacitance: {text}")
    sys.exit(1)


kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
models = kit / "libs.tech/ngspice"
cells = kit / "libs.ref/sg13g2_stdcell"
for needed in (models / "models/cornerMOSlv.lib", cells / "spice/sg13g2_stdcell.spice"):
    if not needed.exists():
        fail(f"{needed} is missing")
netlist = (cells / "spice/sg13g2_stdcell.spice").read_text()
for cell in arguments.cells:
    if not re.search(rf"^\.subckt {re.escape(cell)} VDD VSS\s*$", netlist, re.M | re.I):
        fail(f"the kit has no two-pin subcircuit {cell}")


def liberty_leakage(path, cell):
    text = path.read_text()
    found = re.search(rf"cell \({re.escape(cell)}\) \{{[^}}]*?cell_leakage_power : ([0-9.eE+-]+);", text)
    return float(found.group(1)) / 1000.0 if found else math.nan


results = []
with tempfile.TemporaryDirectory() as folder:
    folder = pathlib.Path(folder)
    (folder / ".spiceinit").write_text("".join(f"osdi '{models / 'osdi' / name}'\n" for name in ("psp103.osdi", "psp103_nqs.osdi")))
    for corner, (section, volts, celsius, liberty) in CORNERS.items():
        lines = [f"* decap cells at the {corner} corner",
                 f".lib {models / 'models/cornerMOSlv.lib'} {section}",
                 f".include {cells / 'spice/sg13g2_stdcell.spice'}",
                 f".temp {celsius}"]
        for index, cell in enumerate(arguments.cells):
            lines += [f"vsupply{index} supply{index} 0 dc {volts} ac 1", f"xcell{index} supply{index} 0 {cell}"]
        lines += [".control", f"ac lin 1 {FREQUENCY} {FREQUENCY}"]
        lines += [f"print -imag(i(vsupply{index}))/(2*pi*{FREQUENCY}) > {folder}/ac{index}.txt" for index in range(len(arguments.cells))]
        lines += ["op"]
        lines += [f"print -i(vsupply{index}) > {folder}/op{index}.txt" for index in range(len(arguments.cells))]
        lines += [".endc", ".end", ""]
        deck = folder / f"{corner}.sp"
        deck.write_text("\n".join(lines))
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, capture_output=True, text=True, timeout=300)
        if run.returncode != 0:
            fail(f"the simulator stopped at the {corner} corner:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        for index, cell in enumerate(arguments.cells):
            values = []
            for kind in ("ac", "op"):
                path = folder / f"{kind}{index}.txt"
                found = re.findall(r"=\s*([-0-9.eE+]+)", path.read_text()) if path.exists() else []
                if len(found) != 1:
                    fail(f"no {kind} result for {cell} at the {corner} corner")
                values.append(float(found[0]))
            farads, amperes = values
            if not 0 < farads < 1e-12:
                fail(f"{cell} at the {corner} corner reads {farads:g} F")
            results.append((corner, cell, volts, farads * 1e15, amperes * volts * 1e9,
                            liberty_leakage(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                            / "platforms/ihp-sg13g2/lib" / liberty, cell)))

table = ["corner\tcell\tsupply_V\tcapacitance_fF\tleakage_nW\tliberty_leakage_nW"]
table += [f"{corner}\t{cell}\t{volts:.2f}\t{ff:.2f}\t{nw:.3f}\t{lib:.3f}" for corner, cell, volts, ff, nw, lib in results]
print("\n".join(table))
if arguments.out:
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text("\n".join(table) + "\n")

typical = {cell: ff for corner, cell, volts, ff, nw, lib in results if corner == "typ"}
for item in arguments.expect:
    cell, _, stated = item.partition("=")
    if cell not in typical:
        fail(f"{cell} was not measured")
    if abs(float(stated) - typical[cell]) > 0.01 * typical[cell]:
        fail(f"{cell} is stated as {stated} fF and measures {typical[cell]:.2f} fF at the typical corner")
    print(f"{cell}: stated {stated} fF, measured {typical[cell]:.2f} fF")
