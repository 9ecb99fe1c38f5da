#!/usr/bin/env bash
# Derives the power windows of the workload run and checks the configured ones.
#
# The sign-off bench is locked and prints no times, so this script runs the
# same bench and workload (+test=workload, core_clk at 10 ns, Verilator seed 1,
# as sign-off runs it) on the RTL with scripts/power_window_probe.sv bound in,
# and reads from it:
#   search window: from the core_clk edge that accepts START to the rise of
#                  status_irq (SEARCH_DONE), as the specification's Power
#                  section defines the workload power;
#   idle window:   the longest stretch before that START in which the engine
#                  clock gate's enable is low, the engine idle between
#                  searches while the front end captures the snapshot.
# It prints both and fails unless each configured window lies inside its
# derived window: [power] from_ns and to_ns of the search configuration and of
# the idle configuration. scripts/bank_duty_probe.sv, bound in the same run,
# gives the load duty of the register banks over the configured search window:
# the share of edges at which a bank takes a new value, the most that a clock
# gate with an exact enable could leave open. --duty FILE writes it as a table.
# The same run counts the edges that each clock gate passes in both windows,
# and the script fails when one is outside its bounds in tests/power/gate_bounds.txt
# (--gates FILE), so that a gate left open shows although no output changes.
#
# usage: scripts/power_window.sh [--search CFG] [--idle CFG] [--out DIR] [--duty FILE] [--gates FILE] [--trace FILE]
#   --trace FILE reads a trace of an earlier run instead of running the bench.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
search_cfg=$root/signoff/omegna_acq.design.toml
idle_cfg=$root/signoff/omegna_acq_idle.toml
out_dir=$root/build/owncheck/power_window
trace=""
duty_table=""
gate_bounds=$root/tests/power/gate_bounds.txt
while [ $# -gt 0 ]; do
  case $1 in
    --search) search_cfg=$2; shift 2 ;;
    --idle) idle_cfg=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    --trace) trace=$2; shift 2 ;;
    --duty) duty_table=$2; shift 2 ;;
    --gates) gate_bounds=$2; shift 2 ;;
    *) echo "usage: scripts/power_window.sh [--search CFG] [--idle CFG] [--out DIR] [--duty FILE] [--gates FILE] [--trace FILE]" >&2; exit 2 ;;
  esac
done
mkdir -p "$out_dir"

if [ -z "$trace" ]; then
  # The duty probe counts over the configured search window.
  if ! window=$(python3 -c 'import sys, tomllib; p = tomllib.load(open(sys.argv[1], "rb"))["power"]; print(float(p["from_ns"]), float(p["to_ns"]))' "$search_cfg" 2>&1); then
    echo "POWER WINDOW FAIL: no [power] from_ns and to_ns in $search_cfg: $window"
    exit 1
  fi
  read -r duty_from duty_to <<< "$window"
  if ! window=$(python3 -c 'import sys, tomllib; p = tomllib.load(open(sys.argv[1], "rb"))["power"]; print(float(p["from_ns"]), float(p["to_ns"]))' "$idle_cfg" 2>&1); then
    echo "POWER WINDOW FAIL: no [power] from_ns and to_ns in $idle_cfg: $window"
    exit 1
  fi
  read -r idle_from idle_to <<< "$window"
  if ! "$root/scripts/rtl_bench.sh" "$out_dir" "$root/scripts/power_window_probe.sv" "$root/scripts/bank_duty_probe.sv"; then
    echo "POWER WINDOW FAIL: the bench did not build, see $out_dir/build.log"
    exit 1
  fi
  if ! (cd "$root" && "$out_dir/obj/bench" +verilator+seed+1 +test=workload +period_ns=10 \
        +duty_from_ns="$duty_from" +duty_to_ns="$duty_to" +idle_from_ns="$idle_from" +idle_to_ns="$idle_to") > "$out_dir/run.log" 2>&1; then
    echo "POWER WINDOW FAIL: the workload run failed, see $out_dir/run.log"
    exit 1
  fi
  trace=$out_dir/run.log
fi

python3 - "$trace" "$search_cfg" "$idle_cfg" "$duty_table" "$gate_bounds" <<'PY'
import fnmatch, sys, tomllib

trace, search_cfg, idle_cfg, duty_table, gate_bounds = sys.argv[1:]
fail = []
accept, irq, end, edges = [], [], None, []
duty = {}
gates = {}
with open(trace) as f:
    lines = f.read().splitlines()
if not any(line.strip() == "BENCH PASS" for line in lines):
    fail.append("the workload run did not print BENCH PASS")
for line in lines:
    w = line.split()
    if w and w[0] == "DUTY":
        try:
            bank, width, loads, seen = w[1], int(w[2]), int(w[3]), int(w[4])
        except (IndexError, ValueError):
            fail.append("unparsed trace line: " + line)
            continue
        d = duty.setdefault(bank, [0, 0, 0, 0])
        d[0] += 1; d[1] += width; d[2] += loads; d[3] += seen
        continue
    if w and w[0] == "GATE":
        try:
            counts = [int(x) for x in w[1:5]]
            gates[w[5].removeprefix("omegna_acq_tb.dut.").removesuffix(".u_gate_duty")] = counts
        except (IndexError, ValueError):
            fail.append("unparsed trace line: " + line)
        continue
    if not w or w[0] != "WINDOW":
        continue
    try:
        if w[1] == "accept" and len(w) == 3: accept.append(float(w[2]))
        elif w[1] == "irq_rise" and len(w) == 3: irq.append(float(w[2]))
        elif w[1] == "end" and len(w) == 3: end = float(w[2])
        elif w[1] == "engine_en" and len(w) == 4 and w[2] in "01": edges.append((float(w[3]), int(w[2])))
        else: raise ValueError
    except ValueError:
        fail.append("unparsed trace line: " + line)

if len(accept) != 1 or len(irq) != 1 or end is None or not edges:
    fail.append(f"expected one START accepted, one status_irq rise, an end and engine enable samples; "
                f"got {len(accept)}, {len(irq)}, {end}, {len(edges)}")
else:
    a, r = accept[0], irq[0]
    if not a < r:
        fail.append(f"status_irq rose at {r} ns, before START was accepted at {a} ns")
    print(f"search window: START accepted at {a:.3f} ns, status_irq rises at {r:.3f} ns "
          f"({(r - a) / 10:.0f} core_clk cycles)")
    # Stretches with the engine clock enable low, before START.
    idle, low_since = [], None
    for t, v in edges:
        if t > a:
            break
        if v == 0 and low_since is None: low_since = t
        if v == 1 and low_since is not None: idle.append((low_since, t)); low_since = None
    if low_since is not None: idle.append((low_since, a))
    if not idle:
        fail.append("no stretch with the engine clock enable low before START")
    else:
        i0, i1 = max(idle, key=lambda s: s[1] - s[0])
        # The enable is registered: the gate closes on the edge after the one
        # that loads 0, and opens on the edge that loads 1.
        i0 += 10.0
        print(f"idle window: engine clock enable low from {i0:.3f} ns to {i1:.3f} ns "
              f"({(i1 - i0) / 10:.0f} core_clk cycles), before START")
    derived = {"search": (a, r), "idle": (i0, i1) if idle else None}
    for name, cfg in (("search", search_cfg), ("idle", idle_cfg)):
        try:
            with open(cfg, "rb") as f:
                power = tomllib.load(f).get("power", {})
        except (OSError, tomllib.TOMLDecodeError) as e:
            fail.append(f"{name} configuration {cfg}: {e}")
            continue
        lo, hi = power.get("from_ns"), power.get("to_ns")
        if not isinstance(lo, (int, float)) or not isinstance(hi, (int, float)):
            fail.append(f"{name} configuration {cfg}: [power] from_ns and to_ns must both be numbers")
            continue
        d = derived[name]
        if d is None:
            continue
        inside = d[0] <= lo < hi <= d[1]
        print(f"{name} configured: {lo} to {hi} ns, {'inside' if inside else 'NOT inside'} "
              f"{d[0]:.3f} to {d[1]:.3f} ns")
        if not inside:
            fail.append(f"{name} window {lo} to {hi} ns of {cfg} is not inside {d[0]:.3f} to {d[1]:.3f} ns")
# LOAD DUTY
if duty_table and not duty:
    fail.append("no DUTY line in the trace")
if duty:
    rows = []
    for bank, (copies, bits, loads, seen) in sorted(duty.items()):
        if seen == 0:
            fail.append(f"bank {bank} saw no edge in the search window")
            continue
        rows.append((bank, copies, bits, 100.0 * loads / seen))
        print(f"load duty {bank}: {copies} x {bits // copies} bits, {100.0 * loads / seen:.2f}% ({loads} loads in {seen} edges)")
    if duty_table:
        with open(duty_table, "w") as f:
            f.write(".. Generated by scripts/power_window.sh from the workload run on the RTL.\n\n"
                    ".. list-table:: Load duty over the search window\n   :header-rows: 1\n\n"
                    "   * - Bank\n     - Copies\n     - Bits\n     - Load duty\n")
            for bank, copies, bits, share in rows:
                f.write(f"   * - {bank}\n     - {copies}\n     - {bits}\n     - {share:.2f}%\n")
# GATE ACTIVITY
bounds = []
try:
    with open(gate_bounds) as f:
        for number, line in enumerate(f, 1):
            w = line.split("#")[0].split()
            if not w:
                continue
            if len(w) != 4 or w[1] not in ("search", "idle"):
                fail.append(f"{gate_bounds}:{number}: expected 'GATE search|idle MIN MAX': {line.strip()}")
                continue
            bounds.append((w[0], w[1], float(w[2]), float(w[3])))
except OSError as e:
    fail.append(f"gate bounds: {e}")
if not gates:
    fail.append("no GATE line in the trace")
# A share counts against the core_clk edges of the window, since a gate behind
# the engine gate sees no input edge while that gate is closed.
windows = {}
for window, cfg in (("search", search_cfg), ("idle", idle_cfg)):
    try:
        with open(cfg, "rb") as f:
            power = tomllib.load(f)["power"]
        windows[window] = round((float(power["to_ns"]) - float(power["from_ns"])) / 10.0)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as e:
        fail.append(f"no {window} window in {cfg}: {e}")
for name, (p0, e0, p1, e1) in sorted(gates.items()):
    shares = {}
    for window, p, e in (("search", p0, e0), ("idle", p1, e1)):
        if windows.get(window, 0) <= 0 or e > windows[window]:
            fail.append(f"gate {name}: {e} input edges in the {window} window of {windows.get(window)} core_clk edges")
            continue
        shares[window] = 100.0 * p / windows[window]
    print(f"gate {name}: passes {shares.get('search', float('nan')):.2f}% of the search window's core_clk edges, "
          f"{shares.get('idle', float('nan')):.2f}% of the idle window's")
    matched = [b for b in bounds if fnmatch.fnmatchcase(name, b[0])]
    if not matched:
        fail.append(f"gate {name} has no bounds in {gate_bounds}")
    for pattern, window, low, high in matched:
        if window in shares and not low <= shares[window] <= high:
            fail.append(f"gate {name} passes {shares[window]:.2f}% of the {window} window's core_clk edges, "
                        f"outside {low} to {high}%")
for pattern, window, low, high in bounds:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in gates):
        fail.append(f"bounds for {pattern} match no gate")
for f in fail:
    print("POWER WINDOW FAIL: " + f)
if not fail:
    print("POWER WINDOW PASS")
sys.exit(1 if fail else 0)
PY
