# Cycle models of the correlator, substitution and beam pipeline

import functools
import itertools
import math
import random

SAMPLES = 80
ANTENNAS = 8
RING_LATENCY = 2
WINDOW = 3
PIPELINE = 4


# Correlator stream

def passes(hypotheses):
    high = math.ceil(hypotheses / 4)
    low = hypotheses // 4
    extra = hypotheses - 4 * low
    return [high if p < extra else low for p in range(4)]


def stream_ops(hypotheses):
    """Sample index of every operation, in stream order."""
    ops = []
    for size in passes(hypotheses):
        for n in range(SAMPLES):
            ops.extend([n] * (size * ANTENNAS))
    return ops


@functools.lru_cache(maxsize=None)
def word_runs(hypotheses):
    """Operation count and the first and last operation served by each ring word."""
    ops = stream_ops(hypotheses)
    first_op = [position for position in range(len(ops))
                if position == 0 or ops[position - 1] != ops[position]]
    last_op = [position - 1 for position in first_op[1:]] + [len(ops) - 1]
    return len(ops), tuple(first_op), tuple(last_op)


def correlator(lanes, collision=None):
    """Search timeline in cycles; cycle 0 is the search_start cycle.

    A ring read granted in cycle c is captured at the end of c + 2 and feeds
    the lanes from c + 3. The window holds at most three words, counting the
    one in flight. A cycle issues LANES operations, or none if one of them
    lacks its word. collision is the cycle in which the writer takes the ring.
    """
    hypotheses = 2 * lanes + 8
    operations, first_op, last_op = word_runs(hypotheses)

    words = len(first_op)
    ready_at = [math.inf] * words
    read_cycles = []
    first_use = {}
    next_read = 0
    held = 0
    done = 0
    cycle = 0
    stalls = 0
    issue_cycles = []
    current_word = 0
    while done < operations:
        # release words the stream has finished with
        while current_word < words and last_op[current_word] < done:
            current_word += 1
            held -= 1

        # ring read for the next word of the sequence
        if next_read < words and held < WINDOW and cycle != collision:
            ready_at[next_read] = cycle + RING_LATENCY + 1
            read_cycles.append(cycle)
            next_read += 1
            held += 1

        # issue LANES operations if their words are in the window
        end = min(done + lanes, operations)
        needed = current_word
        while needed + 1 < words and first_op[needed + 1] < end:
            needed += 1
        if ready_at[needed] <= cycle:
            if needed > 0 and needed not in first_use:
                first_use[needed] = cycle
            issue_cycles.append(cycle)
            done = end
        elif issue_cycles:
            stalls += 1
        cycle += 1

    last_issue = issue_cycles[-1]
    last_pass = passes(hypotheses)[-1]
    first_metric = last_issue + PIPELINE + 1
    last_metric = first_metric + last_pass - 1
    search_done = last_metric + 1
    return {
        "lanes": lanes,
        "hypotheses": hypotheses,
        "passes": passes(hypotheses),
        "operations": operations,
        "stream": len(issue_cycles),
        "first_issue": issue_cycles[0],
        "last_issue": last_issue,
        "stalls": stalls,
        "ring_reads": words,
        "read_cycles": read_cycles,
        "read_slack": min(first_use[w] - ready_at[w] for w in first_use),
        "last_metric": last_metric,
        "search_done": search_done,
        "corr_cycles": search_done,
    }


def correlator_worst_collision(lanes):
    base = correlator(lanes)
    worst = base
    worst_cycle = None
    # the writer only matters in a cycle in which the correlator reads the ring
    for collision in base["read_cycles"]:
        result = correlator(lanes, collision)
        if result["corr_cycles"] > worst["corr_cycles"]:
            worst = result
            worst_cycle = collision
    return worst, worst_cycle


# Substitution recurrence

def substitution(unknowns=8, interval=4):
    """Earliest-deadline-first schedule of the second multiplier.

    The recurrence multiplies the newest unknown into its row in the two
    cycles after it is final, then the sum by the reciprocal in the next
    two, so each unknown is final 4 cycles after the one before. Every other
    product of a row goes to the second multiplier, one issue per cycle,
    with its result in the row's partial sum two cycles after issue. The
    partial sum must be complete when the recurrence adds it, so a product
    for row i must issue by the cycle in which unknown i - 1 is final.
    """
    phases = []
    for name in ("forward", "back"):
        final = {}
        start = 0
        final[0] = start + 2
        for i in range(1, unknowns):
            final[i] = final[i - 1] + interval

        # products (row, column) released when their column is final
        pending = []
        for k in range(unknowns):
            for i in range(k + 2, unknowns):
                pending.append({"row": i, "column": k, "release": final[k] + 1,
                                "deadline": final[i - 1]})
        schedule = []
        cycle = 0
        missed = []
        waiting = []
        remaining = sorted(pending, key=lambda p: p["release"])
        while remaining or waiting:
            while remaining and remaining[0]["release"] <= cycle:
                waiting.append(remaining.pop(0))
            if waiting:
                waiting.sort(key=lambda p: (p["deadline"], p["row"], p["column"]))
                product = waiting.pop(0)
                product["issue"] = cycle
                if cycle > product["deadline"]:
                    missed.append(product)
                schedule.append(product)
            cycle += 1
        steps = [final[i] - final[i - 1] for i in range(1, unknowns)]
        phases.append({"phase": name, "final": final, "schedule": schedule, "missed": missed,
                       "steps": steps,
                       "slack": min(p["deadline"] - p["issue"] for p in schedule)})
    return phases


# Beam pipeline and skid buffer

LATENCY = 11


def beam_pipeline(ready, spacing=2):
    """Run the beam output stage against a beam_ready pattern, one per cycle.

    The unit issues a read every spacing cycles while the registered
    beam_ready is high and the skid buffer is empty. A sample leaves the
    output selection in cycle c + 10 and is in the port register in c + 11
    if that register is free or being taken, else it goes to the skid
    buffer. Returns the largest skid occupancy and the latencies of the
    samples that went straight to the port register.
    """
    arrivals = {}
    skid = []
    port = None
    registered_ready = 0
    last_issue = -spacing
    draining = False
    most = 0
    latencies = []
    serial = 0
    for cycle, live in enumerate(ready):
        # port register transfer at the end of this cycle
        taken = port is not None and live
        incoming = arrivals.pop(cycle, None)

        # issue a read when nothing is waiting and the port was ready
        if registered_ready and not skid and not draining and cycle - last_issue >= spacing:
            arrivals[cycle + LATENCY - 1] = (serial, cycle)
            serial += 1
            last_issue = cycle

        free = port is None or taken
        if free:
            if skid:
                port = skid.pop(0)
                port = (port[0], port[1], None)
                if incoming is not None:
                    skid.append(incoming)
            elif incoming is not None:
                port = (incoming[0], incoming[1], cycle + 1 - incoming[1])
                latencies.append(port[2])
            else:
                port = None
        elif incoming is not None:
            skid.append(incoming)
        most = max(most, len(skid))
        draining = bool(skid)
        registered_ready = live
    return most, latencies


def beam_skid_depth(length=14, lead=24, tail=24):
    most = 0
    worst = None
    latencies = set()
    for bits in itertools.product((0, 1), repeat=length):
        pattern = [1] * lead + list(bits) + [1] * tail
        depth, seen = beam_pipeline(pattern)
        latencies.update(seen)
        if depth > most or (depth == most and worst is not None and sum(bits) > sum(worst)):
            most = depth
            worst = bits
    rng = random.Random(1)
    for _ in range(2000):
        pattern = [1] * lead + [rng.random() < 0.6 for _ in range(200)] + [1] * tail
        depth, seen = beam_pipeline(pattern)
        latencies.update(seen)
        if depth > most:
            most = depth
            worst = tuple(pattern[lead:-tail])
    return most, worst, sorted(latencies)
