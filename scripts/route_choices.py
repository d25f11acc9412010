#!/usr/bin/env python3
# ============================================================================
# route_choices.py : which switch choices of the reduction network are used
# ============================================================================
"""Enumerates every event that the event stage of rtl/kmte_seq.sv can form
for one PE row of four columns, and every pass of it, and routes each pass
with a transcription of the function route_pass of that file.

For each pass it checks that the chosen settings bring to the bank lane of
every group leader exactly the sum of that group's members, and it counts
which of the four first-stage choices was chosen. The run fails when a sum
is wrong or when any pass needs choice 2 or 3, since the claim that it
records is that choices 0 and 1 route every event.

--mutate CHOICE SLOT inverts the pair test of the second switch stage for
the group index only (half_gid in the RTL), in one choice and one slot, as
a mutant of that one assignment does. The run then also counts the passes
whose chosen settings change. With CHOICE 0 it must fail; that is how the
check was seen to fail on a bad input.

Columns are described by the equality pattern that the RTL compares: the VN
index (its two low bits are the bank lane) and the element index. Three VN
bits and one element bit give four distinct keys on every bank lane, which
is every pattern that four columns can form.
"""

import argparse
import collections
import itertools
import sys

COLS = 4
MODE_PASS, MODE_SWAP, MODE_ADD_LEFT, MODE_ADD_RIGHT = 0, 1, 2, 3


def route_pass(leader, bank, ok, group_pass, pass_now, mutate=None):
    """Returns the settings of each choice and whether it routes."""
    member = [ok[aw] and group_pass[aw] == pass_now for aw in range(COLS)]
    results = []
    for choice in range(4):
        flips = (choice & 1, (choice >> 1) & 1)
        route_ok = True
        mode = [MODE_PASS] * 6
        slot_valid = [[0, 0], [0, 0]]
        slot_gid = [[0, 0], [0, 0]]
        slot_lane = [[0, 0], [0, 0]]
        for side in range(2):
            flip = flips[side]
            a, b = 2 * side, 2 * side + 1
            if member[a] and member[b] and leader[a] == leader[b]:
                mode[side] = MODE_ADD_RIGHT if flip else MODE_ADD_LEFT
                slot_valid[side][flip], slot_gid[side][flip], slot_lane[side][flip] = 1, leader[a], bank[a]
                slot_valid[side][1 - flip], slot_gid[side][1 - flip], slot_lane[side][1 - flip] = 0, 0, 0
            else:
                mode[side] = MODE_SWAP if flip else MODE_PASS
                slot_valid[side][flip], slot_gid[side][flip], slot_lane[side][flip] = member[a], leader[a], bank[a]
                slot_valid[side][1 - flip], slot_gid[side][1 - flip], slot_lane[side][1 - flip] = \
                    member[b], leader[b], bank[b]
        half_valid = [[0, 0], [0, 0]]
        half_gid = [[0, 0], [0, 0]]
        half_lane = [[0, 0], [0, 0]]
        for slot in range(2):
            upper_valid, lower_valid = slot_valid[0][slot], slot_valid[1][slot]
            upper_half, lower_half = slot_lane[0][slot] >> 1, slot_lane[1][slot] >> 1
            paired = bool(upper_valid and lower_valid and slot_gid[0][slot] == slot_gid[1][slot])
            for half in range(2):
                half_valid[half][slot] = half_gid[half][slot] = half_lane[half][slot] = 0
            if paired:
                mode[2 + slot] = MODE_ADD_RIGHT if upper_half else MODE_ADD_LEFT
                half_valid[upper_half][slot] = 1
                half_gid[upper_half][slot] = slot_gid[0][slot]
                half_lane[upper_half][slot] = slot_lane[0][slot]
            elif upper_valid or lower_valid:
                if upper_valid and lower_valid and upper_half == lower_half:
                    route_ok = False
                if upper_valid:
                    mode[2 + slot] = MODE_SWAP if upper_half else MODE_PASS
                else:
                    mode[2 + slot] = MODE_PASS if lower_half else MODE_SWAP
                if upper_valid:
                    half_valid[upper_half][slot] = 1
                    half_gid[upper_half][slot] = slot_gid[0][slot]
                    half_lane[upper_half][slot] = slot_lane[0][slot]
                if lower_valid:
                    half_valid[lower_half][slot] = 1
                    half_gid[lower_half][slot] = slot_gid[1][slot]
                    half_lane[lower_half][slot] = slot_lane[1][slot]
            else:
                mode[2 + slot] = MODE_PASS
            if mutate == (choice, slot):
                # the group index follows the inverted pair test
                half_gid[0][slot] = half_gid[1][slot] = 0
                if not paired:
                    half_gid[upper_half][slot] = slot_gid[0][slot]
                elif upper_valid or lower_valid:
                    if upper_valid:
                        half_gid[upper_half][slot] = slot_gid[0][slot]
                    if lower_valid:
                        half_gid[lower_half][slot] = slot_gid[1][slot]
        for side in range(2):
            if half_valid[side][0] and half_valid[side][1] and half_gid[side][0] == half_gid[side][1]:
                mode[4 + side] = MODE_ADD_RIGHT if half_lane[side][0] & 1 else MODE_ADD_LEFT
            elif half_valid[side][0]:
                mode[4 + side] = MODE_SWAP if half_lane[side][0] & 1 else MODE_PASS
            elif half_valid[side][1]:
                mode[4 + side] = MODE_PASS if half_lane[side][1] & 1 else MODE_SWAP
            else:
                mode[4 + side] = MODE_PASS
        results.append((tuple(mode), route_ok))
    chosen = 3
    for choice in (2, 1, 0):
        if results[choice][1]:
            chosen = choice
    return chosen, results[chosen][0]


def switch(mode, left, right):
    total = tuple(x + y for x, y in zip(left, right))
    if mode == MODE_SWAP:
        return right, left
    if mode == MODE_ADD_LEFT:
        return total, right
    if mode == MODE_ADD_RIGHT:
        return left, total
    return left, right


def network(mode):
    """The three switch stages of rtl/kmte_birrd.sv on unit vectors: each
    output lane says which columns were added into it."""
    ins = [tuple(int(col == aw) for col in range(COLS)) for aw in range(COLS)]
    s0 = [None] * 4
    s0[0], s0[1] = switch(mode[0], ins[0], ins[1])
    s0[2], s0[3] = switch(mode[1], ins[2], ins[3])
    s1 = [None] * 4
    s1[0], s1[2] = switch(mode[2], s0[0], s0[2])
    s1[1], s1[3] = switch(mode[3], s0[1], s0[3])
    out = [None] * 4
    out[0], out[1] = switch(mode[4], s1[0], s1[1])
    out[2], out[3] = switch(mode[5], s1[2], s1[3])
    return out


def event(vn, elem, ok):
    """Leaders, bank lanes and passes as the event stage (event_b) sets them."""
    leader = []
    for aw in range(COLS):
        lead = aw
        for other in range(COLS - 1, -1, -1):
            if other < aw and ok[other] and vn[other] == vn[aw] and elem[other] == elem[aw]:
                lead = other
        leader.append(lead)
    bank = [v & 3 for v in vn]
    is_leader = [ok[aw] and leader[aw] == aw for aw in range(COLS)]
    count = [sum(1 for other in range(aw) if is_leader[other] and bank[other] == bank[aw]) for aw in range(COLS)]
    last_pass = max([count[aw] for aw in range(COLS) if is_leader[aw]], default=0)
    group_pass = [count[leader[aw]] for aw in range(COLS)]
    return leader, bank, group_pass, last_pass


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--mutate", nargs=2, type=int, metavar=("CHOICE", "SLOT"))
    args = parser.parse_args()
    mutate = tuple(args.mutate) if args.mutate else None
    chosen_count = collections.Counter()
    passes = wrong = changed = 0
    first_wrong = None
    for vn in itertools.product(range(8), repeat=COLS):
        for elem in itertools.product(range(2), repeat=COLS):
            for ok in itertools.product(range(2), repeat=COLS):
                leader, bank, group_pass, last_pass = event(vn, elem, ok)
                for pass_now in range(last_pass + 1):
                    passes += 1
                    chosen, mode = route_pass(leader, bank, ok, group_pass, pass_now)
                    if mutate:
                        chosen_m, mode_m = route_pass(leader, bank, ok, group_pass, pass_now, mutate)
                        changed += mode_m != mode
                        chosen, mode = chosen_m, mode_m
                    chosen_count[chosen] += 1
                    out = network(mode)
                    for aw in range(COLS):
                        if ok[aw] and leader[aw] == aw and group_pass[aw] == pass_now:
                            want = tuple(int(ok[col] and leader[col] == aw) for col in range(COLS))
                            if out[bank[aw]] != want:
                                wrong += 1
                                first_wrong = first_wrong or (vn, elem, ok, pass_now, aw)
                                break
    print(f"events {8 ** COLS * 2 ** COLS * 2 ** COLS}, passes {passes}")
    print("chosen " + ", ".join(f"choice {c}: {chosen_count[c]}" for c in range(4)))
    if mutate:
        print(f"mutant at choice {mutate[0]} slot {mutate[1]}: settings changed in {changed} passes")
    print(f"passes with a wrong sum {wrong}")
    if first_wrong:
        print("first wrong sum: vn %s elem %s ok %s pass %d leader column %d" % first_wrong)
    failed = wrong > 0 or chosen_count[2] > 0 or chosen_count[3] > 0
    print("ROUTE FAIL" if failed else "ROUTE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
