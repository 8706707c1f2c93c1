import math
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, master, slack = line.split()
            if math.isfinite(float(slack)):
                slacks[name] = (master, float(slack))
    return slacks


def main():
    reports = sys.argv[1]
    failed = False
    for mode in ("func", "shift"):
        estimate = read(f"{reports}/hold_slacks_{mode}_FF_5_1_grt.txt")
        extracted = read(f"{reports}/hold_slacks_{mode}_FF_6_final.txt")
        common = sorted(set(estimate) & set(extracted))
        if not common:
            print(f"{mode} FF: no repaired endpoint in both reports")
            failed = True
            continue
        differences = sorted(estimate[name][1] - extracted[name][1] for name in common)
        percentile = differences[min(len(differences) - 1, int(0.99 * len(differences)))]
        worst = min(common, key=lambda name: extracted[name][1])
        print(f"{mode} FF: {len(common)} repaired endpoints, estimate minus extracted "
              f"mean {statistics.mean(differences):.2f} ps, 99th percentile {percentile:.2f} ps, "
              f"largest {differences[-1]:.2f} ps; lowest extracted {extracted[worst][1]:.1f} ps at {worst}")
    sys.exit(1 if failed else 0)


main()
