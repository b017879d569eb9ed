#!/usr/bin/env python3
# Cycle counts of the correlator, substitution and beam pipeline

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bfmodel import cycles


def main():
    print("correlator stream (cycle 0 is search_start)")
    print(f"{'LANES':>5} {'HYP':>4} {'passes':>14} {'ops':>6} {'reads':>5} {'stream':>6} "
          f"{'first':>5} {'stalls':>6} {'slack':>5} {'corr':>5} {'corr+1w':>7}")
    for lanes in range(4, 9):
        plain = cycles.correlator(lanes)
        worst, at = cycles.correlator_worst_collision(lanes)
        print(f"{lanes:>5} {plain['hypotheses']:>4} {str(plain['passes']):>14} {plain['operations']:>6} "
              f"{plain['ring_reads']:>5} {plain['stream']:>6} {plain['first_issue']:>5} "
              f"{plain['stalls']:>6} {plain['read_slack']:>5} {plain['corr_cycles']:>5} {worst['corr_cycles']:>7}"
              + (f"  (writer in cycle {at})" if at is not None else ""))

    print()
    print("substitution, second multiplier earliest deadline first")
    for phase in cycles.substitution():
        final = phase["final"]
        if phase["phase"] == "back":
            print("          (back substitution in solution order: unknown i is w[7 - i])")
        print(f"{phase['phase']:>8}: unknowns final at {[final[i] for i in range(8)]}, "
              f"steps {phase['steps']}, second multiplier issues {len(phase['schedule'])}, "
              f"missed deadlines {len(phase['missed'])}, least slack {phase['slack']}")
        rows = " ".join(f"{p['issue']}:({p['row']},{p['column']})" for p in phase["schedule"])
        print(f"          issue:(row,column) {rows}")

    print()
    print("beam pipeline, read every 2 cycles, beam_ready registered once for issue")
    print("checking every beam_ready pattern of 14 cycles and 2,000 random ones")
    depth, worst, latencies = cycles.beam_skid_depth()
    print(f"  skid entries needed {depth}, latencies seen without stall {latencies}")
    print(f"  shortest stall that needs them (1 = ready): {''.join(str(int(b)) for b in worst)}")


if __name__ == "__main__":
    main()
