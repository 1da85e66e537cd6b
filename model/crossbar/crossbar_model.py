#!/usr/bin/env python3
"""Cycle model of the link input buffers, the crossbar allocator and the bank credits."""

import argparse
import multiprocessing
import random
import sys
import time

PORTS = 6
BANKS = 8
COUNT = BANKS
CREDITS = 8

# Cycles from a grant until its credit can be spent again. The record takes the
# link input's lane register, the crossbar register, the bank's queue and its
# pop, then the registered wr_credit; columns 2 and 3 add a spine stage each way.
CREDIT_LOOP = [5, 5, 7, 7, 5, 5, 7, 7]

GOAL = 5.99
INTERLEAVES = ("round", "random")


# Workload

def port_step(port, subboxes, records, interleave, rng):
    """One step of one port, as a list of entry codes (bank, or COUNT)."""
    left = [records] * subboxes
    next_seq = [0] * subboxes
    stream = []

    # data records
    if interleave == "round":
        while any(left):
            for box in range(subboxes):
                if left[box]:
                    stream.append(next_seq[box] % BANKS)
                    next_seq[box] += 1
                    left[box] -= 1
    else:
        open_boxes = list(range(subboxes))
        while open_boxes:
            box = rng.choice(open_boxes)
            stream.append(next_seq[box] % BANKS)
            next_seq[box] += 1
            left[box] -= 1
            if not left[box]:
                open_boxes.remove(box)

    # Spread the counts over the step and skew them by port, so that the six
    # ports do not hand the count unit six counts in one cycle.
    length = len(stream)
    for box in reversed(range(subboxes)):
        place = (box * length) // subboxes + 1 + 2 * port
        stream.insert(min(place, length), COUNT)
    return stream


def make_streams(cycles, subboxes, records, interleave, seed):
    rng = random.Random(seed)
    streams = []
    for port in range(PORTS):
        stream = []
        while len(stream) < cycles + 1:
            stream += port_step(port, subboxes, records, interleave, rng)
        streams.append(stream)
    return streams


# Allocators
#
# Each takes the buffers (lists of entry codes, oldest first), the banks that
# still hold a credit, the port speedup and a persistent state dictionary, and
# returns a list of (port, entry index) grants with at most one grant a bank.

def allocate_greedy(buffers, free_banks, speedup, state, cycle):
    """Ports in rotating order, each taking its oldest entries for free banks."""
    grants = []
    taken = set()
    first = state.setdefault("first", 0)
    for k in range(PORTS):
        port = (first + k) % PORTS
        count = 0
        for index, bank in enumerate(buffers[port]):
            if bank != COUNT and bank in free_banks and bank not in taken:
                taken.add(bank)
                grants.append((port, index))
                count += 1
                if count == speedup:
                    break
    state["first"] = (first + 1) % PORTS
    return grants


def oldest_entries(buffers, free_banks):
    """For each port, the index of its oldest position entry for each bank
    that holds a credit."""
    oldest = []
    for port in range(PORTS):
        first = {}
        for index, bank in enumerate(buffers[port]):
            if bank != COUNT and bank in free_banks and bank not in first:
                first[bank] = index
        oldest.append(first)
    return oldest


def accept(oldest, offers, speedup):
    """A port accepts the offered banks whose oldest entries are oldest."""
    grants = []
    for port in range(PORTS):
        offers[port].sort(key=lambda b: oldest[port][b])
        for bank in offers[port][:speedup]:
            grants.append((port, oldest[port][bank]))
    return grants


def allocate_islip(buffers, free_banks, speedup, state, cycle):
    """One iteration of iSLIP: each bank offers itself to the first asking
    port from its pointer, and the pointer moves past that port when the
    offer is accepted."""
    pointer = state.setdefault("pointer", [0] * BANKS)
    oldest = oldest_entries(buffers, free_banks)
    offers = [[] for _ in range(PORTS)]
    for bank in free_banks:
        for k in range(PORTS):
            port = (pointer[bank] + k) % PORTS
            if bank in oldest[port]:
                offers[port].append(bank)
                break
    grants = accept(oldest, offers, speedup)
    for port, index in grants:
        pointer[buffers[port][index]] = (port + 1) % PORTS
    return grants


def allocate_rotating(buffers, free_banks, speedup, state, cycle):
    """Like iSLIP but without pointers: bank b offers itself to the first
    asking port from (phase + b) mod 6, and the phase steps every cycle."""
    oldest = oldest_entries(buffers, free_banks)
    offers = [[] for _ in range(PORTS)]
    for bank in free_banks:
        for k in range(PORTS):
            port = (cycle + bank + k) % PORTS
            if bank in oldest[port]:
                offers[port].append(bank)
                break
    return accept(oldest, offers, speedup)


ALLOCATORS = {
    "greedy": allocate_greedy,
    "islip": allocate_islip,
    "rotating": allocate_rotating,
}


# Simulation

def run(depth, allocator, speedup, streams, cycles):
    """Returns the records accepted in each cycle."""
    allocate = ALLOCATORS[allocator]
    buffers = [[] for _ in range(PORTS)]
    position = [0] * PORTS
    ready = [True] * PORTS
    credits = [CREDITS] * BANKS
    returns = [[0] * BANKS for _ in range(max(CREDIT_LOOP) + 1)]
    state = {}
    count_pointer = 0
    accepted = [0] * cycles

    for cycle in range(cycles):
        # credits back from the banks
        slot = returns[cycle % len(returns)]
        for bank in range(BANKS):
            credits[bank] += slot[bank]
            slot[bank] = 0

        # crossbar
        free_banks = {b for b in range(BANKS) if credits[b]}
        grants = allocate(buffers, free_banks, speedup, state, cycle)
        banks_used = set()
        leaving = [[] for _ in range(PORTS)]
        for port, index in grants:
            bank = buffers[port][index]
            assert bank not in banks_used and credits[bank] > 0
            banks_used.add(bank)
            credits[bank] -= 1
            back = returns[(cycle + CREDIT_LOOP[bank]) % len(returns)]
            back[bank] += 1
            leaving[port].append(index)
        for port in range(PORTS):
            assert len(leaving[port]) <= speedup
            for index in sorted(leaving[port], reverse=True):
                del buffers[port][index]

        # count unit, one count a cycle round robin over the ports
        for k in range(PORTS):
            port = (count_pointer + k) % PORTS
            if COUNT in buffers[port]:
                buffers[port].remove(COUNT)
                count_pointer = (port + 1) % PORTS
                break

        # link ports; ready was registered at the end of the last cycle
        for port in range(PORTS):
            if ready[port]:
                buffers[port].append(streams[port][position[port]])
                position[port] += 1
                accepted[cycle] += 1
            ready[port] = len(buffers[port]) < depth

    return accepted


def measure(job):
    """Rates over the whole run and over the steady window, for both interleaves."""
    depth, allocator, speedup, subboxes, records, cycles, seed = job
    step_slots = subboxes * (records + 1)
    rates = []
    for interleave in INTERLEAVES:
        streams = make_streams(cycles, subboxes, records, interleave, seed)
        accepted = run(depth, allocator, speedup, streams, cycles)
        rates.append(sum(accepted) / cycles)
        rates.append(sum(accepted[step_slots:]) / (cycles - step_slots))
    return rates


def print_table(title, jobs, results):
    print(title)
    print()
    print(f"{'depth':>5}  {'allocator':<9} {'speedup':>7} {'sub-boxes':>9} {'records':>7}"
          f" {'round run':>10} {'round steady':>12} {'random run':>10} {'random steady':>13}  goal")
    for job, rates in zip(jobs, results):
        depth, allocator, speedup, subboxes, records, cycles, seed = job
        verdict = "met" if min(rates[1], rates[3]) >= GOAL else "-"
        print(f"{depth:>5}  {allocator:<9} {speedup:>7} {subboxes:>9} {records:>7}"
              f" {rates[0]:>10.4f} {rates[1]:>12.4f} {rates[2]:>10.4f} {rates[3]:>13.4f}  {verdict}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random interleave")
    parser.add_argument("--jobs", type=int, default=3, help="worker processes")
    args = parser.parse_args()

    sweep = [(depth, allocator, speedup, 4, 64, args.cycles, args.seed)
             for depth in (4, 6, 8)
             for allocator in ALLOCATORS
             for speedup in (1, 2)]
    chosen = [(8, "rotating", 2, subboxes, records, args.cycles, args.seed)
              for subboxes, records in ((2, 128), (4, 64), (8, 32), (8, 128))]

    started = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(measure, sweep + chosen)
    print_table(f"Records accepted per cycle, {args.cycles} cycles, steady window from the second step",
                sweep, results[:len(sweep)])
    print_table("Chosen configuration against the number of sub-boxes", chosen, results[len(sweep):])
    print(f"({time.time() - started:.1f} s)", file=sys.stderr)


if __name__ == "__main__":
    main()
