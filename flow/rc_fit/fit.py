#!/usr/bin/env python3
"""Least-squares fit of wire capacitance per micron on each routing layer.

Inputs: the lengths that sample.tcl wrote for a routed database, and a
slow-corner SPEF of the same database written by write_corner_spefs (typical
extraction times 1.12). Prints the typical capacitance per micron on Metal2 to
Metal5, the length-weighted mean over all layers, and the ratio of extracted
to estimated resistance with the platform's layer values. Its output gives
the values of set_flow_rc in flow/libraries.tcl.
"""
import sys
import numpy as np

SLOW_FACTOR = 1.12
PLATFORM_RES = [8.54576e-3, 2.53519e-3, 1.54329e-3, 6.31424e-4, 6.84051e-4]  # kohm/um, Metal1-5
VIA_RES = 2.0  # ohm


def lengths(path):
    nets = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == 'drt:':
            nets[words[1]] = (float(words[2]), int(words[4]), [float(w) for w in words[5:10]])
    if not nets:
        sys.exit(f'{path}: no routed lengths')
    return nets


def spef(path, names):
    mapping, caps, ress = {}, {}, {}
    current, section, in_map = None, None, False
    for line in open(path):
        if line.startswith('*NAME_MAP'):
            in_map = True
            continue
        if in_map:
            words = line.split()
            if len(words) == 2 and words[0].startswith('*') and words[0][1:].isdigit():
                if words[1] in names:
                    mapping[words[0]] = words[1]
                continue
            if not line.strip():
                continue
            in_map = False
        if line.startswith('*D_NET'):
            words = line.split()
            current = mapping.get(words[1], words[1] if words[1] in names else None)
            if current:
                caps[current] = float(words[2])
                ress[current] = 0.0
            section = None
            continue
        if current:
            if line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                section = 'other'
            elif line.startswith('*END'):
                current = None
            elif section == 'res':
                words = line.split()
                if len(words) == 4:
                    ress[current] += float(words[3])
    return caps, ress


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: fit.py LENGTHS SLOW_SPEF')
    nets = lengths(sys.argv[1])
    caps, ress = spef(sys.argv[2], set(nets))
    rows = [n for n in nets if n in caps and nets[n][0] >= 20]
    if len(rows) < 100:
        sys.exit(f'only {len(rows)} sampled nets found in the SPEF')
    a = np.array([nets[n][2][1:5] for n in rows])
    b = np.array([caps[n] * 1000 / SLOW_FACTOR for n in rows])  # fF, typical
    fit = np.linalg.lstsq(a, b, rcond=None)[0]
    error = np.median(np.abs(a @ fit - b) / b)
    print(f'nets fitted: {len(rows)}, median relative error {error:.3f}')
    for layer, value in zip(['Metal2', 'Metal3', 'Metal4', 'Metal5'], fit):
        print(f'{layer}: {value * 1e-3:.3e} pF/um typical')
    print(f'all layers: {b.sum() / a.sum() * 1e-3:.3e} pF/um typical (length-weighted)')
    estimated = [sum(l * r for l, r in zip(nets[n][2], PLATFORM_RES)) * 1000 + nets[n][1] * VIA_RES
                 for n in rows if nets[n][0] >= 100]
    extracted = [ress[n] for n in rows if nets[n][0] >= 100]
    print(f'resistance extracted/estimated: median {np.median(np.array(extracted) / np.array(estimated)):.2f}')


if __name__ == '__main__':
    main()
