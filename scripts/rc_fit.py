#!/usr/bin/env python3
"""Layer RC from extraction"""

import argparse
import csv
import glob
import json
import os
import sys

import numpy as np

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            nets[row["net"]] = {
                "type": row["type"],
                "fanout": int(row["fanout"]),
                "pin_cap": float(row["pin_cap"]) * 1e15,
                "wire_cap": float(row["wire_cap"]) * 1e15,
                "wire_res": float(row["wire_res"]),
                "lengths": np.array([float(row[name]) for name in ROUTING]),
                "vias": np.array([float(row[name]) for name in VIAS]),
            }
    print(f"rc_fit: {len(nets)} nets read from {path}")
    return nets


def read_slack(folder, label):
    with open(os.path.join(folder, f"{label}.slack")) as handle:
        worst, total = handle.read().split()
    return float(worst), float(total)


def read_stages(path):
    """Return the path's slack and, for each net on it, the load, arrival step and cell."""
    with open(path) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        return None, []
    check = checks[0]
    points = check["source_path"]
    stages = []
    for index in range(1, len(points) - 1):
        point = points[index]
        if "capacitance" not in point:
            continue
        before = points[index - 1]["arrival"]
        after = points[index + 1]["arrival"]
        stages.append({
            "net": point["net"],
            "cell": point["cell"],
            "cap": point["capacitance"] * 1e15,
            "delay": (after - before) * 1e9,
        })
    return check["slack"] * 1e9, stages


# Least squares with every coefficient kept at zero or above
def fit_nonnegative(matrix, values):
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = np.linalg.lstsq(matrix[:, active], values, rcond=None)
        if (solution >= 0).all() or len(active) == 1:
            break
        del active[int(np.argmin(solution))]
    result = np.zeros(matrix.shape[1])
    result[active] = np.maximum(solution, 0)
    return result


def main():
    parser = argparse.ArgumentParser(description="Per-layer RC fitted to extracted nets")
    parser.add_argument("extracted", help="folder of the extracted view")
    parser.add_argument("estimate", help="folder of the estimate view")
    parser.add_argument("--cap-scale", type=float, required=True,
                        help="capacitance factor of the extracted slow corner over the rules")
    args = parser.parse_args()

    # Read the three views
    rcx = read_nets(os.path.join(args.extracted, "extracted.nets.csv"))
    grt = read_nets(os.path.join(args.estimate, "global_route.nets.csv"))
    placement = read_nets(os.path.join(args.estimate, "placement.nets.csv"))
    common = [name for name in rcx if name in grt and name in placement and rcx[name]["lengths"].sum() > 0]
    if len(common) < 1000:
        sys.exit(f"rc_fit: only {len(common)} nets are in all three views")
    print(f"rc_fit: {len(common)} routed nets in all three views")

    # Compare slack
    print("\nsetup at the slow corner (ns)")
    print(f"{'view':14} {'WNS':>8} {'TNS':>9}")
    for label, folder in (("placement", args.estimate), ("global_route", args.estimate),
                          ("extracted", args.extracted)):
        worst, total = read_slack(folder, label)
        print(f"{label:14} {worst:8.3f} {total:9.1f}")

    # Compare layer use
    drt_use = sum(rcx[name]["lengths"] for name in common)
    grt_use = sum(grt[name]["lengths"] for name in common)
    drt_vias = sum(rcx[name]["vias"] for name in common)
    grt_vias = sum(grt[name]["vias"] for name in common)
    print("\nwire length and vias by layer (mm, cuts)")
    print(f"{'layer':8} {'global':>9} {'detailed':>9} {'ratio':>6}")
    for index, layer in enumerate(ROUTING):
        ratio = drt_use[index] / grt_use[index] if grt_use[index] else float("nan")
        print(f"{layer:8} {grt_use[index] / 1000:9.1f} {drt_use[index] / 1000:9.1f} {ratio:6.2f}")
    for index, via in enumerate(VIAS):
        ratio = drt_vias[index] / grt_vias[index] if grt_vias[index] else float("nan")
        print(f"{via:8} {grt_vias[index]:9.0f} {drt_vias[index]:9.0f} {ratio:6.2f}")

    # Fit capacitance and resistance to the detailed routes
    lengths = np.array([rcx[name]["lengths"] for name in common])
    vias = np.array([rcx[name]["vias"] for name in common])
    caps = np.array([rcx[name]["wire_cap"] for name in common])
    resistances = np.array([rcx[name]["wire_res"] for name in common])
    cap_per_um = fit_nonnegative(lengths, caps)
    res_fit = fit_nonnegative(np.hstack([lengths, vias]), resistances)
    res_per_um, res_per_via = res_fit[:len(ROUTING)], res_fit[len(ROUTING):]

    # Fit capacitance to the global routes of the same nets
    # The global router runs short nets longer than their detailed routes and puts more
    # on Metal2, so this fit matches the estimate's total but not its long nets.
    global_lengths = np.array([grt[name]["lengths"] for name in common])
    global_cap_per_um = fit_nonnegative(global_lengths, caps)

    print("\nfitted to the extracted slow corner (fF/um on detailed and on global routes, ohm/um, ohm a cut)")
    for index, layer in enumerate(ROUTING):
        print(f"{layer:8} {cap_per_um[index]:.4f} {global_cap_per_um[index]:.4f} {res_per_um[index]:.4f}")
    for index, via in enumerate(VIAS):
        print(f"{via:8} {res_per_via[index]:.3f}")
    for label, matrix, fitted in (("detailed", lengths, cap_per_um), ("global", global_lengths, global_cap_per_um)):
        error = (matrix @ fitted - caps) / np.maximum(caps, 1e-3)
        print(f"capacitance error of the fit on {label} routes: median {np.median(np.abs(error)) * 100:.1f}%, "
              f"total {(matrix @ fitted).sum() / caps.sum() * 100 - 100:+.1f}%")

    # Fit one wire RC to the placement estimate's Steiner lengths
    # The placement estimate scales each net's Steiner length by one value per net type,
    # so the ratio of its wire capacitance to that value is the length. Capacitance is
    # fitted over the total length of the nets of 20 um and more, which weights the long
    # nets whose wire sets their delay. Nets that route around a macro at several times
    # their Steiner length stay beyond any one value. Resistance, which matters only on
    # long wires, is fitted over nets of 300 um and more.
    platform_cap = {"signal": 1.73072e-1, "clock": 1.44812e-1}
    wire_rc = {}
    with open(os.path.join(args.estimate, "rc_source")) as handle:
        rc_source = handle.read().strip()
    from_platform = os.path.basename(rc_source) == "setRC.tcl"
    if not from_platform:
        print(f"\nplacement: the estimate view took {rc_source}, so no wire RC is fitted to its Steiner lengths")
    for kind in ("signal", "clock") if from_platform else ():
        names = [name for name in common if rcx[name]["type"] == kind]
        steiner = np.array([placement[name]["wire_cap"] / platform_cap[kind] for name in names])
        kind_caps = np.array([rcx[name]["wire_cap"] for name in names])
        kind_res = np.array([rcx[name]["wire_res"] for name in names])
        routed = np.array([rcx[name]["lengths"].sum() for name in names])
        long = steiner >= 300
        some = steiner >= 20
        wire_rc[kind] = (kind_res[long].sum() / steiner[long].sum(), kind_caps[some].sum() / steiner[some].sum())
        print(f"\nplacement {kind}: {wire_rc[kind][1]:.4f} fF a Steiner um over the total length of {some.sum()} nets "
              f"of 20 um and more (median net {np.median(kind_caps[some] / steiner[some]):.4f}), "
              f"{wire_rc[kind][0]:.3f} ohm over {long.sum()} of 300 um and more, "
              f"routed over Steiner length {routed[some].sum() / steiner[some].sum():.2f} and "
              f"{routed[long].sum() / steiner[long].sum():.2f}")

    # Compare the nets of the worst paths
    print("\nnets on the worst extracted paths (load fF, stage delay ns)")
    print(f"{'path':>4} {'slack rcx':>9} {'slack grt':>9} {'slack pl':>9}")
    totals = {"placement": [0.0, 0.0], "global_route": [0.0, 0.0], "extracted": [0.0, 0.0]}
    seen = {}
    for number in range(len(glob.glob(os.path.join(args.extracted, "extracted.path*.json")))):
        views = {}
        for label, folder in (("extracted", args.extracted), ("global_route", args.estimate),
                              ("placement", args.estimate)):
            views[label] = read_stages(os.path.join(folder, f"{label}.path{number}.json"))
        print(f"{number:4} {views['extracted'][0]:9.3f} {views['global_route'][0]:9.3f} {views['placement'][0]:9.3f}")
        stages = {label: {stage["net"]: stage for stage in views[label][1]} for label in views}
        for net, stage in stages["extracted"].items():
            if net in seen or net not in stages["global_route"] or net not in stages["placement"]:
                continue
            seen[net] = (stage, stages["global_route"][net], stages["placement"][net])
            for label in totals:
                totals[label][0] += stages[label][net]["cap"]
                totals[label][1] += stages[label][net]["delay"]
    print(f"\n{len(seen)} distinct nets on the paths, totals")
    for label, (cap, delay) in totals.items():
        print(f"{label:14} {cap:9.1f} fF {delay:8.3f} ns")

    print("\nnets whose stage delay the global-route estimate misses by more than 0.1 ns")
    print(f"{'net':40} {'cell':18} {'fan':>3} {'C pl':>6} {'C grt':>6} {'C rcx':>6} "
          f"{'d pl':>6} {'d grt':>6} {'d rcx':>6} {'L grt':>6} {'L drt':>6}  detailed layers (um)")
    rows = sorted(seen.items(), key=lambda item: item[1][1]["delay"] - item[1][0]["delay"])
    for net, (extracted, global_route, placed) in rows:
        if extracted["delay"] - global_route["delay"] < 0.1:
            continue
        drt_layers = rcx[net]["lengths"] if net in rcx else np.zeros(len(ROUTING))
        grt_length = grt[net]["lengths"].sum() if net in grt else 0.0
        layers = " ".join(f"{layer[-1]}:{length:.0f}" for layer, length in zip(ROUTING, drt_layers) if length > 0)
        print(f"{net[:40]:40} {extracted['cell'][:18]:18} {rcx[net]['fanout'] if net in rcx else 0:3} "
              f"{placed['cap']:6.1f} {global_route['cap']:6.1f} {extracted['cap']:6.1f} "
              f"{placed['delay']:6.3f} {global_route['delay']:6.3f} {extracted['delay']:6.3f} "
              f"{grt_length:6.0f} {drt_layers.sum():6.0f}  {layers}")

    # Print the layer settings
    nominal = 1.0 / args.cap_scale
    print("\nset_layer_rc values (kohm/um, pF/um on detailed and on global routes), capacitance at the rules' nominal")
    for index, layer in enumerate(ROUTING):
        print(f"{layer:8} {res_per_um[index] * 1e-3:.5e} {cap_per_um[index] * nominal * 1e-3:.5e} "
              f"{global_cap_per_um[index] * nominal * 1e-3:.5e}")
    for index, via in enumerate(VIAS):
        print(f"{via:8} {res_per_via[index] * 1e-3:.5e}")
    for kind, (res, cap) in wire_rc.items():
        print(f"{kind:8} {res * 1e-3:.5e} {cap * nominal * 1e-3:.5e}")


if __name__ == "__main__":
    main()
