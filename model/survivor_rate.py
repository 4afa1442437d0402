#!/usr/bin/env python3
"""Rate cost of the top's two surviving rasterizer mutants, in the rate model

Sign-off's draw for poulton_rml keeps two survivors in u_vote0's rasterizer
whose only effect is on the rate:

- 24: one unrolled term of the older-half count stuck at 1, so that for one
  bank b, half-edge place h and older place g, the first update of h is not
  offered as the bank's second offer when g is the only older place with an
  update for b;
- 28: bit 10 of the second-group mark rows stuck at 1, so that slot 10's map
  also takes the second group of every half-edge that votes.

This script builds a copy of the rate model with each of these changes as an
option (the copy is made from rate_model.py's text, and it stops if a line
that it changes is not found), tracks the physical pool place of each
half-edge as the RTL fills them (the first place that was empty at the start
of the cycle), and reports:

1. the rate_west bars frames for every (b, h, g) of mutant 24, so that the
   instance of sign-off's draw can be matched to its mutated bench run;
2. the largest rate change of the matching instances and of mutant 28 over
   lines and bars inside stripe 0, every second direction, at 7 and 2 start
   positions.

It writes build/rate/survivors.txt. It is an analysis, not a check: the
design and the rate model are not changed by it.
"""

import multiprocessing
import os
import sys
import types

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402

PATCHES = [
    # mutant 24: no second offer from place h when the first came from place g
    ("""                for place in self.pool:
                    if busy[b] and not place[2]:
                        continue
                    items = place[0][b]
                    while items and room:
                        pushes[b].append(items.pop(0))
                        place[1] -= 1
                        room -= 1
                    if room == 0:
                        break""",
     """                first_place = None
                for place in self.pool:
                    if busy[b] and not place[2]:
                        continue
                    items = place[0][b]
                    if not items:
                        continue
                    if (first_place is not None and MUTANT_24 is not None
                            and (b, place[3], first_place[3]) == MUTANT_24):
                        break
                    if first_place is None:
                        first_place = place
                    while items and room:
                        pushes[b].append(items.pop(0))
                        place[1] -= 1
                        room -= 1
                    if room == 0:
                        break"""),
    # physical places: a half-edge takes the first place empty at the cycle's start
    ("""        if self.pool:
            self.pool = [place for place in self.pool if place[1] > 0]
        if slot_advance:
            banks, count, marks = self.slot[2][1][self.slot_half]
            if count:
                self.pool.append([[list(bank) for bank in banks], count, False])""",
     """        free_places = sorted(set(range(design.pool)) - {place[3] for place in self.pool})
        if self.pool:
            self.pool = [place for place in self.pool if place[1] > 0]
        if slot_advance:
            banks, count, marks = self.slot[2][1][self.slot_half]
            if count:
                self.pool.append([[list(bank) for bank in banks], count, False, free_places[0]])"""),
    # mutant 28: slot 10 also takes the second group of every voting half-edge
    ("""                for slot, bits in marks:
                    slot_map[slot] |= bits""",
     """                for slot, bits in marks:
                    slot_map[slot] |= bits
                if MUTANT_28 and marks:
                    every = 0
                    for slot, bits in marks:
                        every |= bits
                    low = (every & -every).bit_length() - 1
                    if low + 1 < GROUPS:
                        slot_map[10] |= 1 << (low + 1)"""),
]


def load_model():
    path = os.path.join(HERE, "rate_model.py")
    with open(path) as handle:
        text = handle.read()
    for old, new in PATCHES:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"survivor_rate: a changed line of rate_model.py was found {count} times,"
                             " so the copy would not model the mutant")
        text = text.replace(old, new)
    module = types.ModuleType("rate_survivors")
    module.__file__ = path
    module.MUTANT_24 = None
    module.MUTANT_28 = False
    exec(compile(text, path, "exec"), module.__dict__)
    return module


M = load_model()
DESIGN = M.DESIGNS["new"]
COMBOS = [(b, h, g) for b in range(M.BANKS) for h in range(DESIGN.pool)
          for g in range(DESIGN.pool) if g != h]


def west_bars():
    return [M.edge_messages(gen_cases.model_bars(d, start, bars, period, polarity, centre=256),
                            DESIGN.map_groups)
            for d, start, bars, period, polarity in gen_cases.MODEL_BARS]


def west_lines():
    return [M.edge_messages([(x, y, d) for x, y in gen_cases.model_line(d, start, centre=256)],
                            DESIGN.map_groups)
            for d, start in gen_cases.MODEL_LINES[:3]]


def run(messages, mutant_24=None, mutant_28=False):
    M.MUTANT_24 = mutant_24
    M.MUTANT_28 = mutant_28
    return M.run_stream(DESIGN, messages)


def combo_job(combo):
    return combo, [run(messages, mutant_24=combo) for messages in west_bars()]


def stream_job(job):
    kind, d, number, variant, mutants = job
    start = M.STARTS[number]
    edges = M.line_edges(d, start) if kind == "line" else M.bar_edges(d, start, *variant)
    # from the middle of stripe 1 to the middle of stripe 0 (bins are 4 pixels wide)
    edges = [(x - 4 * M.STRIPE_COLUMNS, y, e) for x, y, e in edges]
    messages = M.edge_messages(edges, DESIGN.map_groups)
    base = run(messages)
    figures = [run(messages, mutant_24=m) if m != "28" else run(messages, mutant_28=True)
               for m in mutants]
    return job, base, figures


def main():
    out = os.path.join(M.ROOT, "build", "rate")
    os.makedirs(out, exist_ok=True)
    lines = []
    with multiprocessing.Pool(int(os.environ.get("THREADS", "4"))) as pool:
        base = [run(messages) for messages in west_bars()]
        lines.append(f"rate_west bars frames, unchanged model: {base}")
        lines.append("mutant 24 by (bank, place h, older place g):")
        rows = pool.map(combo_job, [None] + COMBOS)
        for combo, figures in rows:
            lines.append(f"  {combo}: {figures}")
        line_base = [run(messages) for messages in west_lines()]
        line_28 = [run(messages, mutant_28=True) for messages in west_lines()]
        lines.append(f"rate_west lines, unchanged model: {line_base}, mutant 28: {line_28}")
        bar_28 = [run(messages, mutant_28=True) for messages in west_bars()]
        lines.append(f"rate_west bars, mutant 28: {bar_28}")

        # instances of mutant 24 that give the mutated bench's +5, +3, 0 on the bars
        target = [base[0] + 5, base[1] + 3, base[2]]
        matches = [combo for combo, figures in rows if combo is not None and figures == target]
        lines.append(f"instances that match the mutated bench's {target}: {matches}")
        if not matches:
            raise SystemExit("survivor_rate: no instance of mutant 24 matches the mutated bench")

        mutants = tuple(matches) + ("28",)
        jobs = []
        for d in range(0, 128, 2):
            for number in (0, 5, 10, 15, 27, 37, 63):
                jobs.append(("line", d, number, None, mutants))
        for d in range(0, 128, 4):
            for number in (0, 63):
                for variant in M.bar_variants(False):
                    jobs.append(("bars", d, number, variant, mutants))
        results = pool.map(stream_job, jobs, chunksize=4)
    for index, name in enumerate(mutants):
        worst = max(results, key=lambda r: r[2][index] / r[1])
        job, figure_base, figures = worst
        kind, d, number, variant, _ = job
        place = f"{kind} d {d} start {number}" + (f" bars {variant}" if variant else "")
        lines.append(f"mutant {name}: largest change {figures[index] / figure_base - 1:+.1%}"
                     f" ({figures[index]} against {figure_base}) on {place},"
                     f" over {len(results)} streams in stripe 0")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "survivors.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
