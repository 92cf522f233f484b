# ===========================================================================
# clock_report.py : clock insertion and skew per partition and SRAM
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

from flat_timing import add_design_arguments, run_sessions

# Flat, from the clk port, and the partition alone, from its clock pin.
# Insertion is held at the slow corner. The partition's skew holds at every
# corner, the flat skew at the slow one. The sinks of clk_axi count as core
# sinks, because that clock is gated off the same tree and its paths to clk
# are timed.
# Flat, each top branch (the registers behind each root gate, the ungated
# registers, and each spine SRAM) has its mean arrival within 0.10 ns of
# the partitions' mean flop arrival at the slow corner, and at the fast
# corner lies on the same side of it or within 0.10 ns
# (specification, section 12.2).
BALANCE_NS = 0.10

LIMITS = {
    "flat":      {"insertion_ns": 5.10, "skew_ns": 0.70, "block_skew_ns": 0.30, "srams": 18,
                  "skew_corners": ("slow",)},
    "partition": {"insertion_ns": 2.40, "skew_ns": 0.30, "block_skew_ns": 0.30, "srams": 4,
                  "skew_corners": ("slow", "fast")},
}


class Group:
    def __init__(self, name):
        self.name = name
        self.early = []
        self.late = []

    def add(self, early, late):
        self.early.append(early)
        self.late.append(late)

    def row(self):
        low = min(self.early)
        high = max(self.late)
        mean = sum(self.late) / len(self.late)
        return f"{self.name:<46} {len(self.late):6d} {low:8.3f} {mean:8.3f} {high:8.3f} {high - low:8.3f}"


def hierarchy(name):
    """Instance path of a pin as a list, with escaped dividers kept inside names."""
    return [part.replace("\\/", "/") for part in re.split(r"(?<!\\)/", name)]


def read_sinks(path):
    blocks = []
    sinks = []
    spares = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "block":
            blocks.append(fields[1])
        elif fields[0] == "spare":
            spares.append(fields[1])
        elif fields[0] == "sink":
            if len(fields) < 8:
                raise ValueError(f"{path}: sink line without a root gate: {line}")
            pin, cell, clock, early, late, slew, gate = fields[1:8]
            clocked = early != "-"
            sinks.append((hierarchy(pin), cell, clock, float(early) if clocked else None,
                          float(late) if clocked else None, float(slew) if clocked else None, gate))
    return blocks, sinks, spares


def branch_name(gate):
    """Top branch of a root gate instance, as the clock plan names it."""
    match = re.search(r"u_(\w+)_gate/", gate)
    return match.group(1) if match else ("ungated" if gate == "-" else gate)


def report_corner(corner, scope, path, failures, balance):
    limits = LIMITS[scope]
    blocks, sinks, spares = read_sinks(path)
    print(f"{corner}: {len(spares)} spare flops with a tied clock left out")
    partition_flops = []
    branches = {}
    everything = Group("all sinks")
    block_groups = {block: Group(f"{block} flops and SRAMs") for block in blocks}
    own = {}
    srams = {}
    unclocked = []

    earliest = (float("inf"), "")
    latest = (float("-inf"), "")
    slowest = (0.0, "")
    for parts, cell, clock, early, late, sink_slew, gate in sinks:
        pin = "/".join(parts)
        if early is None:
            unclocked.append(pin)
            continue
        if parts[0] in block_groups and len(parts) > 2:
            if not cell.startswith("RM_"):
                partition_flops.append(late)
        elif cell.startswith("RM_"):
            branches.setdefault("/".join(parts[:-2]), []).append(late)
        else:
            branches.setdefault(branch_name(gate), []).append(late)
        everything.add(early, late)
        earliest = min(earliest, (early, pin))
        latest = max(latest, (late, pin))
        slowest = max(slowest, (sink_slew, pin))
        if parts[0] in block_groups and len(parts) > 2:
            block_groups[parts[0]].add(early, late)
        elif not cell.startswith("RM_"):
            label = f"{'top ' if scope == 'flat' else ''}flops on {clock}"
            own.setdefault(label, Group(label)).add(early, late)
        if cell.startswith("RM_"):
            instance = "/".join(parts[:-1])
            srams.setdefault(instance, Group(instance)).add(early, late)

    origin = "clk port" if scope == "flat" else "partition clock pin"
    print(f"\nClock arrival from the {origin}, {corner} corner, extracted parasitics, without derates, ns")
    print(f"{'group':<46} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}")
    groups = list(block_groups.values()) + [own[label] for label in sorted(own)]
    for group in groups + [srams[name] for name in sorted(srams)] + [everything]:
        if group.late:
            print(group.row())

    if not everything.late:
        failures.append(f"{corner}: no clocked sink found")
        return
    print(f"earliest sink  {earliest[0]:8.3f}  {earliest[1]}")
    print(f"latest sink    {latest[0]:8.3f}  {latest[1]}")
    print(f"largest slew   {slowest[0]:8.3f}  {slowest[1]}")
    insertion = latest[0]
    skew = latest[0] - earliest[0]
    print(f"FIGURE {scope}_clock_insertion_{corner}_ns {insertion:.4f}")
    print(f"FIGURE {scope}_clock_skew_{corner}_ns {skew:.4f}")
    print(f"FIGURE {scope}_clock_sink_slew_{corner}_ns {slowest[0]:.4f}")
    print(f"FIGURE {scope}_clock_unclocked_sinks_{corner} {len(unclocked)}")

    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} sinks without a clock, first {unclocked[:3]}")
    if len(srams) != limits["srams"]:
        failures.append(f"{corner}: {len(srams)} SRAMs clocked, {limits['srams']} expected")
    if corner == "slow" and insertion > limits["insertion_ns"]:
        failures.append(f"{corner}: insertion {insertion:.3f} ns, limit {limits['insertion_ns']} ns")
    if corner in limits["skew_corners"] and skew > limits["skew_ns"]:
        failures.append(f"{corner}: skew {skew:.3f} ns, limit {limits['skew_ns']} ns")
    if scope == "flat":
        if not partition_flops:
            failures.append(f"{corner}: no partition flop found")
        else:
            balance[corner] = (sum(partition_flops) / len(partition_flops),
                               {name: sum(values) / len(values) for name, values in branches.items()})
    for group in block_groups.values():
        spread = max(group.late) - min(group.early) if group.late else None
        if spread is None:
            failures.append(f"{corner}: {group.name} has no clocked sink")
        elif corner in limits["skew_corners"] and spread > limits["block_skew_ns"]:
            failures.append(f"{corner}: {group.name} skew {spread:.3f} ns, limit {limits['block_skew_ns']} ns")


def report_balance(balance, corners, failures):
    """Each top branch's mean against the partitions' mean flop arrival."""
    if "slow" not in corners:
        failures.append("branch balance needs the slow corner")
        return
    if any(corner not in balance for corner in corners):
        failures.append("branch balance: a corner has no sinks")
        return
    print("\nTop branches against the partitions' mean flop arrival, flat, ns")
    header = f"{'branch':<28} {'slow mean':>9} {'offset':>7}"
    if "fast" in corners:
        header += f" {'fast mean':>9} {'offset':>7}"
    print(header)
    for corner in corners:
        print(f"{'partition flops (' + corner + ')':<28} {balance[corner][0]:9.3f}")
    slow_target, slow_means = balance["slow"]
    for name in sorted(slow_means):
        offset = slow_means[name] - slow_target
        row = f"{name:<28} {slow_means[name]:9.3f} {offset:+7.3f}"
        print_name = name.replace("/", "_")
        print(f"FIGURE flat_branch_offset_slow_{print_name}_ns {offset:.4f}")
        if abs(offset) > BALANCE_NS:
            failures.append(f"slow: branch {name} {offset:+.3f} ns from the partition flops, "
                            f"limit {BALANCE_NS} ns")
        if "fast" in corners:
            fast_target, fast_means = balance["fast"]
            if name not in fast_means:
                failures.append(f"fast: branch {name} has no sinks")
                print(row)
                continue
            fast_offset = fast_means[name] - fast_target
            row += f" {fast_means[name]:9.3f} {fast_offset:+7.3f}"
            if abs(fast_offset) > BALANCE_NS and fast_offset * offset < 0:
                failures.append(f"fast: branch {name} {fast_offset:+.3f} ns from the partition flops, "
                                f"on the other side from the slow corner by more than {BALANCE_NS} ns")
        print(row)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew from a flat timing session")
    add_design_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=("slow", "fast"))
    parser.add_argument("--insertion-ns", type=float, help="insertion limit instead of the specification's")
    parser.add_argument("--skew-ns", type=float, help="skew limit instead of the specification's")
    parser.add_argument("--balance-ns", type=float, help="branch balance limit instead of the specification's")
    args = parser.parse_args()
    if args.insertion_ns is not None:
        LIMITS[args.scope]["insertion_ns"] = args.insertion_ns
    if args.skew_ns is not None:
        LIMITS[args.scope]["skew_ns"] = args.skew_ns
    if args.balance_ns is not None:
        global BALANCE_NS
        BALANCE_NS = args.balance_ns

    top, sessions, results = run_sessions(args, ["func"], args.corners, sinks=True)

    failures = []
    balance = {}
    for (mode, corner), (figures, error) in zip(sessions, results):
        sinks = args.work / f"{mode}_{corner}" / "sinks.tsv"
        if error:
            failures.append(f"{corner}: {error}")
        elif not sinks.is_file():
            failures.append(f"{corner}: no clock sinks written")
        else:
            report_corner(corner, args.scope, sinks, failures, balance)
    if args.scope == "flat":
        report_balance(balance, args.corners, failures)

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print("clock_report: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
