#!/usr/bin/env python3
# Tie-net glitch and holding resistance

import argparse
import os
import re
import subprocess
import sys
import time

LENGTHS = (10, 20, 40, 50, 60, 80, 160)
LOADS = 8
SEGMENTS = 10
EDGE = 50e-12
STEP = 1e-6

# Metal2 per um, in ohm and fF
# Resistance is the flow's correlated Metal2 value in setRC.tcl (2.53519E-03 kohm/um), six times
# the ITF sheet value (0.44 ohm/um at 0.2 um); the tie dominates, and the ITF value moves the glitch
# by under 4%. Capacitance is the rcx_patterns.rules line "Metal 2 OVER 0" at the minimum spacing
# of 0.21 um, with no quiet neighbour on the other side.
WIRE_R = 2.53519
WIRE_CC = 0.117597
WIRE_CG = 0.0162371

# Corners: name, models section, supply, temperature, Liberty
CORNERS = (
    ("slow", "mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    ("typical", "mos_tt", 1.20, 25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
)

# Load pins: tie net, cells, pin
LOAD_PINS = {
    "hi": (("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"), "RESET_B"),
    "lo": (("sg13g2_a221oi_1",), "C1"),
}


def fail(message):
    print(f"tie_noise: {message}")
    sys.exit(1)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot parse {what}: {text!r}")


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


# Read the largest pin capacitance of the cells from a Liberty file, in fF
def pin_capacitance(liberty, cells, pin):
    try:
        text = open(liberty).read()
    except OSError as error:
        fail(f"cannot read {liberty}: {error}")
    values = []
    for cell in cells:
        match = re.search(rf"cell \(\"?{cell}\"?\) \{{.*?pin \(\"?{pin}\"?\) \{{.*?\bcapacitance : ([^;]+);", text, re.S)
        if not match:
            fail(f"{liberty}: no capacitance for {cell}/{pin}")
        values.append(number(match.group(1), f"{cell}/{pin} capacitance") * 1000)
    return max(values)


# Write a tie, its wire to the loads and the aggressor's coupling
# All loads sit at the far end and the aggressor is an ideal source, both the worst case for the bound.
def tie_net(kind, length, load, aggressor):
    cell = "sg13g2_tiehi" if kind == "hi" else "sg13g2_tielo"
    net = f"{kind}{length}"
    resistance = WIRE_R * length / SEGMENTS
    ground = WIRE_CG * length / SEGMENTS
    coupling = WIRE_CC * length / SEGMENTS
    lines = [f"X{net} {net}_0 vdd 0 {cell}"]
    for k in range(SEGMENTS + 1):
        share = 0.5 if k in (0, SEGMENTS) else 1.0
        if k > 0:
            lines.append(f"R{net}_{k} {net}_{k - 1} {net}_{k} {resistance:.6g}")
        lines.append(f"Cg{net}_{k} {net}_{k} 0 {ground * share:.6g}f")
        lines.append(f"Cc{net}_{k} {net}_{k} {aggressor} {coupling * share:.6g}f")
    lines.append(f"Cl{net} {net}_{SEGMENTS} 0 {load * LOADS:.6g}f")
    return lines


# Write the deck of one corner
def write_deck(path, kit, models, corner, supply, temperature, loads):
    edge_start = 1e-9
    lines = [
        f"* Tie-net glitch and holding resistance, {corner} corner",
        f".lib {models[0]} {models[1]}",
        f".include {kit}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
        f".temp {temperature}",
        f"Vdd vdd 0 {supply}",
        "",
        "* Holding resistance",
        "Xrhi rhi vdd 0 sg13g2_tiehi",
        "Ihi 0 rhi 0",
        "Xrlo rlo vdd 0 sg13g2_tielo",
        "Ilo 0 rlo 0",
        "",
        "* Aggressors",
        f"Vfall fall 0 pwl(0 {supply} {edge_start:g} {supply} {edge_start + EDGE:g} 0)",
        f"Vrise rise 0 pwl(0 0 {edge_start:g} 0 {edge_start + EDGE:g} {supply})",
        "",
    ]
    for length in LENGTHS:
        lines.append(f"* Tie nets, {length} um")
        lines += tie_net("hi", length, loads["hi"], "fall")
        lines += tie_net("lo", length, loads["lo"], "rise")
        lines.append("")
    # Load the compact models from the deck, as ngspice runs with -n and skips any .spiceinit
    lines += [".control"]
    for osdi in ("psp103", "psp103_nqs", "r3_cmc", "mosvar"):
        lines.append(f"pre_osdi {kit}/libs.tech/ngspice/osdi/{osdi}.osdi")
    for kind in ("hi", "lo"):
        lines += [
            f"dc I{kind} {-10 * STEP:g} {10 * STEP:g} {STEP:g}",
            f"meas dc r{kind}_minus find v(r{kind}) at={-STEP:g}",
            f"meas dc r{kind}_plus find v(r{kind}) at={STEP:g}",
        ]
    lines.append(f"tran 1p {edge_start + 5e-9:g} 0 1p")
    for length in LENGTHS:
        for kind, extreme in (("hi", "min"), ("lo", "max")):
            far = f"v({kind}{length}_{SEGMENTS})"
            lines += [
                f"meas tran {kind}{length}_base find {far} at={edge_start * 0.9:g}",
                f"meas tran {kind}{length}_peak {extreme} {far} from={edge_start:g} to={edge_start + 5e-9:g}",
            ]
    lines += [".endc", ".end", ""]
    with open(path, "w") as deck:
        deck.write("\n".join(lines))


# Run a deck and return its measurements by name
def run_deck(path, names):
    log = path.replace(".cir", ".log")
    try:
        result = subprocess.run(["ngspice", "-n", "-b", os.path.basename(path)], cwd=os.path.dirname(path),
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice did not run: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"\s*error", line, re.I)]
    if result.returncode != 0 or errors:
        fail(f"ngspice failed on {path} (exit {result.returncode}), see {log}:\n" + "\n".join(errors[:10]))
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(\w+)\s+=\s+(\S+)", line)
        if match and match.group(1) in names:
            found[match.group(1)] = number(match.group(2), f"measurement {match.group(1)} in {log}")
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"measurements missing from {log}: {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Tie-net glitch and holding resistance")
    parser.add_argument("folder", nargs="?", default="/tmp/tie_noise", help="folder for the decks and logs")
    parser.add_argument("--models", help="MOS corner library (default: the kit's cornerMOSlv.lib)")
    arguments = parser.parse_args()

    kit = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2")
    platform = os.path.join(environment("FLOW_HOME"), "platforms", "ihp-sg13g2")
    models = arguments.models or os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib")
    folder = os.path.abspath(arguments.folder)
    os.makedirs(folder, exist_ok=True)
    start = time.time()

    # List the measurements
    names = ["rhi_minus", "rhi_plus", "rlo_minus", "rlo_plus"]
    for length in LENGTHS:
        names += [f"{kind}{length}_{what}" for kind in ("hi", "lo") for what in ("base", "peak")]

    # Simulate each corner
    results = {}
    for corner, section, supply, temperature, liberty in CORNERS:
        loads = {kind: pin_capacitance(os.path.join(platform, "lib", liberty), cells, pin)
                 for kind, (cells, pin) in LOAD_PINS.items()}
        print(f"{corner}: {supply} V, {temperature} C, {section}, RESET_B {loads['hi']:.3f} fF, "
              f"C1 {loads['lo']:.3f} fF per load")
        deck = os.path.join(folder, f"tie_noise_{corner}.cir")
        write_deck(deck, kit, (models, section), corner, supply, temperature, loads)
        print(f"{corner}: running ngspice on {deck}")
        results[corner] = (supply, run_deck(deck, names))

    # Print the table
    print()
    print(f"Wire: Metal2, {WIRE_R} ohm/um, {WIRE_CG} fF/um to ground, {WIRE_CC} fF/um to the aggressor, "
          f"{SEGMENTS} segments; {LOADS} loads at the far end; aggressor edge {EDGE * 1e12:.0f} ps")
    for corner, (supply, found) in results.items():
        hold_hi = (found["rhi_plus"] - found["rhi_minus"]) / (2 * STEP)
        hold_lo = (found["rlo_plus"] - found["rlo_minus"]) / (2 * STEP)
        print()
        print(f"{corner}, {supply} V: holding resistance L_HI {hold_hi:.0f} ohm, L_LO {hold_lo:.0f} ohm")
        print(f"{'L um':>6} {'tiehi mV':>9} {'%VDD':>6} {'/(VDD/2)':>9} {'tielo mV':>9} {'%VDD':>6} {'/(VDD/2)':>9}")
        for length in LENGTHS:
            drop = found[f"hi{length}_base"] - found[f"hi{length}_peak"]
            rise = found[f"lo{length}_peak"] - found[f"lo{length}_base"]
            print(f"{length:>6} {drop * 1000:>9.1f} {drop / supply * 100:>6.1f} {drop / (supply / 2):>9.2f}"
                  f" {rise * 1000:>9.1f} {rise / supply * 100:>6.1f} {rise / (supply / 2):>9.2f}")
    print()
    print(f"tie_noise: done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
