"""Chooses the sites of the spare-cell clusters from the placed registers.

Called by flow/spares.tcl after global placement. Reads one register
location per line ("x y", microns) from REGS, the keep-out boxes
("x0 y0 x1 y1", microns: the SRAMs with their halo) from KEEPOUT and the core
box from the command line, and writes one site per line ("x y") to SITES.

The cover is greedy: of the candidate points on a STEP grid in the core and
outside every keep-out box, the one whose Manhattan diamond of radius RADIUS
holds the most registers not yet covered becomes a site, until every register
is covered. A second pass drops any site whose registers all lie within
RADIUS of another site. The script fails if a register cannot be covered.

usage: spare_sites.py REGS KEEPOUT SITES RADIUS STEP X0 Y0 X1 Y1
"""
import sys

import numpy as np


def main(argv):
    if len(argv) != 10:
        sys.exit(__doc__)
    regs_path, keepout_path, sites_path = argv[1:4]
    radius, step, x0, y0, x1, y1 = (float(a) for a in argv[4:10])
    regs = np.loadtxt(regs_path, ndmin=2)
    if regs.shape[0] == 0 or regs.shape[1] != 2:
        sys.exit(f"spare_sites: no register locations in {regs_path}")
    keepout = np.loadtxt(keepout_path, ndmin=2).reshape(-1, 4)

    gx = np.arange(x0 + step / 2, x1, step)
    gy = np.arange(y0 + step / 2, y1, step)
    cand = np.array([(x, y) for x in gx for y in gy])
    free = np.ones(len(cand), bool)
    for bx0, by0, bx1, by1 in keepout:
        free &= ~((cand[:, 0] >= bx0) & (cand[:, 0] <= bx1) &
                  (cand[:, 1] >= by0) & (cand[:, 1] <= by1))
    cand = cand[free]

    reach = (np.abs(cand[:, None, 0] - regs[None, :, 0]) +
             np.abs(cand[:, None, 1] - regs[None, :, 1])) <= radius
    uncovered = np.ones(len(regs), bool)
    chosen = []
    while uncovered.any():
        counts = reach[:, uncovered].sum(axis=1)
        best = int(counts.argmax())
        if counts[best] == 0:
            sys.exit(f"spare_sites: {int(uncovered.sum())} registers lie farther than "
                     f"{radius} um from every free candidate point")
        chosen.append(best)
        uncovered &= ~reach[best]

    # Drop sites made redundant by later ones, the least loaded first.
    changed = True
    while changed:
        changed = False
        order = sorted(chosen, key=lambda k: reach[k].sum())
        for k in order:
            others = [j for j in chosen if j != k]
            if reach[others].any(axis=0)[reach[k]].all():
                chosen.remove(k)
                changed = True
                break

    with open(sites_path, "w") as out:
        for k in chosen:
            out.write(f"{cand[k, 0]:.2f} {cand[k, 1]:.2f}\n")
    print(f"spare_sites: {len(chosen)} sites cover {len(regs)} registers within {radius} um")


if __name__ == "__main__":
    main(sys.argv)
