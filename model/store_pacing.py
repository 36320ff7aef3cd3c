import argparse
import random
import sys
from collections import deque, namedtuple

from mma_model import package_lanes


def phases(lanes):
    return {"mopa8": 32 // lanes, "mopa16": 64 // lanes}


PHASES = phases(package_lanes())
ROW_COMMANDS = ("store", "status")
ARRIVAL = 7          # issue edge to the edge at which the store staging takes the row
DEPTH = 64           # store staging slots
WAIT_BOUND = 10      # longest wait run
ONSET_END = 11       # a wait run starting before X + PACED_START ends by X + ONSET_END
PACED_START = 10
PACED_BOUND = 2      # longest wait run starting at X + PACED_START or later
GOAL = 10            # bench_store_wait_max

# X is the edge at which a row is written into the SRAM of an empty staging.

State = namedtuple("State", "pipe stored landing ro_valid slots done_q mopa_left parity held_q")
Edge = namedtuple("Edge", "held wait arrival to_output to_sram first_write read done pop issue_row")


def initial_state(parity):
    return State((False,) * ARRIVAL, 0, False, False, 0, False, 0, bool(parity), False)


def step(state, head, ro_ready, pacing):
    # STORE STAGING
    arrival = state.pipe[-1]
    held = state.stored > 0 or state.landing
    output_free = not state.ro_valid or ro_ready
    to_output = bool(arrival) and not held and output_free
    to_sram = bool(arrival) and not to_output
    read = state.stored > 0 and not state.landing and not arrival and output_free
    done = state.ro_valid and ro_ready

    # ISSUE
    # The trigger reaches issue through a register, so issue sees the
    # staging as it was a cycle earlier.
    is_row = head in ROW_COMMANDS
    slot_free = state.slots < DEPTH and (not pacing or not state.held_q or state.parity)
    pop = head is not None and state.mopa_left == 0 and (not is_row or slot_free)
    issue_row = pop and is_row

    new = State(
        pipe=(issue_row,) + state.pipe[:-1],
        stored=state.stored + to_sram - read,
        landing=read,
        ro_valid=to_output or state.landing or (state.ro_valid and not ro_ready),
        slots=state.slots + issue_row - state.done_q,
        done_q=done,
        mopa_left=PHASES.get(head, 1) - 1 if pop else max(state.mopa_left - 1, 0),
        parity=not state.parity,
        held_q=held,
    )
    wait = not state.ro_valid and ro_ready and held
    first_write = to_sram and not held
    return new, Edge(held, wait, arrival, to_output, to_sram, first_write, read, done, pop, issue_row)


# CYCLE MODEL WITH ROWS
# The ro_ready pattern holds from the first edge until every row has left, and
# every figure covers that whole window.

class Run:
    def __init__(self, commands, ready, min_edges, pacing, parity=0):
        self.queue = deque(commands)
        self.ready = ready
        self.min_edges = min_edges
        self.pacing = pacing
        self.state = initial_state(parity)
        self.edge = 0
        self.pipe_tags = deque([None] * ARRIVAL)
        self.sram = deque()
        self.landing_tag = None
        self.output_tag = None
        self.issued = []           # issue edge, indexed by tag
        self.arrived = 0
        self.taken = []
        self.waits = []
        self.wide_waits = []
        self.first_writes = []
        self.held_edges = 0
        self.held_ready_edges = 0
        self.held_taken = 0
        self.errors = []

    def drained(self):
        return not self.queue and not any(self.state.pipe) and not self.sram \
            and not self.state.landing and not self.state.ro_valid

    def advance(self):
        state = self.state
        head = self.queue[0] if self.queue else None
        ro_ready = bool(self.ready(self.edge))
        new, edge = step(state, None if head == "gap" else head, ro_ready, self.pacing)

        # Rows held as a testbench at the ports sees them: issued, arrival edge
        # passed and not yet transferred.
        while self.arrived < len(self.issued) and self.issued[self.arrived] + ARRIVAL < self.edge:
            self.arrived += 1
        wide_held = self.arrived - len(self.taken)
        self.wide_waits.append(not state.ro_valid and ro_ready and wide_held > 0)
        self.waits.append(edge.wait)
        if edge.first_write:
            self.first_writes.append(self.edge)
        if edge.held:
            self.held_edges += 1
            if ro_ready:
                self.held_ready_edges += 1
                self.held_taken += edge.done

        # ROWS
        arriving = self.pipe_tags.pop()
        if (arriving is not None) != edge.arrival:
            self.errors.append(f"edge {self.edge}: row pipe out of step")
        if state.ro_valid and not ro_ready and self.output_tag is None:
            self.errors.append(f"edge {self.edge}: ro_valid without a row")
        if edge.done:
            self.taken.append(self.output_tag)
        if edge.to_sram:
            self.sram.append(arriving)
        landed = self.landing_tag
        self.landing_tag = self.sram.popleft() if edge.read else None
        if state.landing:
            self.output_tag = landed
        elif edge.to_output:
            self.output_tag = arriving
        elif edge.done:
            self.output_tag = None
        if head == "gap" or edge.pop:
            self.queue.popleft()
        if edge.issue_row:
            self.pipe_tags.appendleft(len(self.issued))
            self.issued.append(self.edge)
        else:
            self.pipe_tags.appendleft(None)

        # CHECKS
        if len(self.sram) != new.stored or new.stored > DEPTH:
            self.errors.append(f"edge {self.edge}: {len(self.sram)} rows in the SRAM, count {new.stored}")
        if (self.output_tag is not None) != new.ro_valid:
            self.errors.append(f"edge {self.edge}: ro_valid {new.ro_valid} with row {self.output_tag}")
        self.state = new
        self.edge += 1

    def simulate(self, limit=40000):
        while self.edge < self.min_edges or not self.drained():
            if self.edge >= limit:
                self.errors.append(f"not drained after {limit} edges")
                break
            self.advance()
        if self.taken != list(range(len(self.issued))):
            self.errors.append(f"rows lost, shown twice or out of order: {self.taken[:20]}")
        if self.waits != self.wide_waits:
            self.errors.append("the two definitions of a held row disagree")
        return self

    # RESULTS
    def wait_max(self):
        return max((length for _, length in runs(self.waits)), default=0)

    def runs_from_x(self):
        # Each wait run with its start and last edge counted from the X before it
        found = []
        for start, length in runs(self.waits):
            first = max(x for x in self.first_writes if x < start)
            found.append((start - first, start + length - 1 - first, length))
        return found

    def onset_end(self):
        return max((end for start, end, _ in self.runs_from_x() if start < PACED_START), default=0)

    def paced_wait_max(self):
        return max((length for start, _, length in self.runs_from_x() if start >= PACED_START), default=0)

    def held_rate(self):
        return self.held_taken / self.held_ready_edges if self.held_ready_edges else None

    def held_edge_rate(self):
        return self.held_taken / self.held_edges if self.held_edges else None

    def issue_rate(self):
        return len(self.issued) / (self.issued[-1] - self.issued[0] + 1) if self.issued else None


def runs(flags):
    found = []
    start = None
    for edge, flag in enumerate(list(flags) + [False]):
        if flag and start is None:
            start = edge
        elif not flag and start is not None:
            found.append((start, edge - start))
            start = None
    return found


# EXHAUSTIVE SEARCH
# Every reachable state of the timing model under any ro_ready sequence and
# any command sequence, with the queue head empty at any edge. The state
# carries the length of the current wait run, whether it started before
# X + PACED_START, and the edges since X, counted up to SINCE_CAP.

HEADS = (None, "store", "nop", "mopa16")
SINCE_CAP = ONSET_END + 2


def explore(pacing, run_cap=400):
    start = (initial_state(0), None, 0, False, SINCE_CAP)
    seen = {start: None}
    frontier = [start]
    best = {"wait": (0, None), "onset end": (0, None), "paced": (0, None)}

    def record(kind, value, node):
        if value > best[kind][0]:
            best[kind] = (value, node)

    while frontier:
        following = []
        for node in frontier:
            state, head, run, early, since = node
            for ro_ready in (False, True):
                new, edge = step(state, head, ro_ready, pacing)
                if edge.wait:
                    early_next = since < PACED_START if run == 0 else early
                    run_next = min(run + 1, run_cap)
                    record("wait", run_next, node)
                    if early_next:
                        record("onset end", since, node)
                    else:
                        record("paced", run_next, node)
                else:
                    run_next, early_next = 0, False
                since_next = 1 if edge.first_write else min(since + 1, SINCE_CAP)
                heads = HEADS if head is None or edge.pop else (head,)
                for next_head in heads:
                    child = (new, next_head, run_next, early_next, since_next)
                    if child not in seen:
                        seen[child] = (node, ro_ready)
                        following.append(child)
        frontier = following
    return len(seen), best, seen


def witness(seen, node):
    path = []
    while seen[node] is not None:
        parent, ro_ready = seen[node]
        path.append((parent, ro_ready))
        node = parent
    path.reverse()
    return path


# CASES

def repeat(pattern, rows=120):
    return [command for _ in range(rows) for command in pattern]


def low_at(*edges):
    return lambda edge: edge not in edges


def low_span(first, length):
    return lambda edge: not first <= edge < first + length


def low_every(period, first):
    # a long span at first holds rows, then one low edge a period
    return lambda edge: not first <= edge < first + 20 and edge % period != period - 1


def low_random(share, seed):
    generator = random.Random(seed)
    pattern = [generator.random() >= share for _ in range(8000)]
    return lambda edge: edge < 40 or edge >= 60 and (edge >= len(pattern) or pattern[edge])


DROPS = low_at(40, 57, 58, 75, 96, 97, 98, 118, 141, 163, 180)


def mixed_ready(edge):
    return DROPS(edge) and not 130 <= edge < 136 and not 200 <= edge < 220


CASES = [
    ("one held row", repeat(["store"], 200), low_at(40)),
    ("single drops", repeat(["store"], 250), DROPS),
    ("low 20 edges", repeat(["store"], 200), low_span(40, 20)),
    ("low 100 edges", repeat(["store"], 300), low_span(40, 100)),
    ("low from the start", repeat(["store"], 200), low_span(0, 100)),
    ("ready toggling", repeat(["store"], 200), lambda edge: edge % 2),
    ("low 1 in 6", repeat(["store"], 1000), low_every(6, 40)),
    ("low 1 in 16", repeat(["store"], 1000), low_every(16, 40)),
    ("low 10% random", repeat(["store"], 1000), low_random(0.1, 5)),
    ("STORE, INT8 MOPA", repeat(["store", "mopa8"]), mixed_ready),
    ("STORE, 2 INT8 MOPA", repeat(["store", "mopa8", "mopa8"]), mixed_ready),
    ("STORE, INT16 MOPA", repeat(["store", "mopa16"]), mixed_ready),
    ("STORE, ZERO", repeat(["store", "zero"]), mixed_ready),
    ("STORE, NOP, NOP", repeat(["store", "nop", "nop"]), mixed_ready),
    ("STORE, STATUS", repeat(["store", "status"]), mixed_ready),
    ("STORE, gap", repeat(["store", "gap"]), mixed_ready),
    ("STOREs, ready high", repeat(["store"], 200), lambda edge: True),
]


class Both:
    # Both values of the toggle at a start without reset
    def __init__(self, commands, ready, pacing):
        self.results = [Run(commands, ready, 400, pacing, parity).simulate() for parity in (0, 1)]
        self.errors = [error for result in self.results for error in result.errors]

    def worst(self, figure):
        return max(getattr(result, figure)() for result in self.results)

    def rates(self, figure="held_rate"):
        values = [getattr(result, figure)() for result in self.results]
        return None if None in values else (min(values), max(values))


# STEADY RATES
# Rows out an edge from edge 2,000 to 6,000 of an endless STORE stream, in
# which rows are held at every edge.

STEADY = [
    ("ready toggling", lambda edge: edge % 2),
    ("low 1 in 6", lambda edge: edge % 6 != 5),
    ("low 1 in 16", lambda edge: edge % 16 != 15),
    ("low 1 in 7", lambda edge: edge % 7 != 6),
    ("low 10% random", low_random(0.1, 5)),
]


def steady_rate(ready, pacing, parity, first=2000, last=6000):
    run = Run(repeat(["store"], last), ready, 0, pacing, parity)
    while run.edge < last:
        if run.edge == first:
            taken, held = len(run.taken), run.held_edges
        run.advance()
    if run.held_edges - held != last - first:
        run.errors.append("no row held at some edges of the window")
    return (len(run.taken) - taken) / (last - first), run.errors


# ISSUE WHILE HELD
# MOPAs issued an edge over edges 20 to 116 of a repeating mix, started
# with 60 rows in the SRAM and ro_ready high, so rows are held throughout.

ISSUE_MIXES = [["store", "mopa8"], ["store", "mopa8", "mopa8"], ["store", "mopa16"],
               ["mopa8"] * 5 + ["status"]]


def issue_while_held(mix, pacing, parity, first=20, last=116):
    state = initial_state(parity)._replace(stored=60, slots=60)
    commands = mix * last
    issued = 0
    for edge in range(last):
        state, result = step(state, commands[0], True, pacing)
        if not result.held:
            return None
        if result.pop:
            issued += first <= edge and commands[0] not in ROW_COMMANDS
            commands = commands[1:]
    return issued / (last - first)


def random_case(generator, edges=300):
    mix = generator.choice([["store"], ["store", "status"], ["store", "nop"], ["store", "mopa16"],
                            ["store", "store", "mopa8", "zero"], ["store", "gap"],
                            ["store", "store", "mopa16", "nop", "gap"]])
    commands = [generator.choice(mix) for _ in range(edges)]
    low = generator.choice([0.05, 0.2, 0.5, 0.8])
    pattern = [generator.random() >= low for _ in range(edges)]
    return commands, lambda edge: edge >= edges or pattern[edge], edges


def bounds_failures(name, result):
    failures = []
    if result.wait_max() > WAIT_BOUND:
        failures.append(f"{name}: wait {result.wait_max()} over {WAIT_BOUND}")
    if result.onset_end() > ONSET_END:
        failures.append(f"{name}: a wait run starting before X+{PACED_START} ends at X+{result.onset_end()}")
    if result.paced_wait_max() > PACED_BOUND:
        failures.append(f"{name}: a wait run starting at X+{PACED_START} or later lasts"
                        f" {result.paced_wait_max()} edges")
    return failures


def rate(value):
    return "-" if value is None else f"{value[0]:.2f}" if value[1] - value[0] < 0.005 \
        else f"{value[0]:.2f}/{value[1]:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=2000, help="random runs a variant")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--explore", action="store_true", help="also search every reachable state")
    parser.add_argument("--bound-without-pacing", action="store_true",
                        help="hold the variant without pacing to the bounds too, which must fail")
    parser.add_argument("--trace", action="store_true", help="print the worst paths of the search")
    parser.add_argument("--lanes-package", help="package file that gives LANES, rtl/mma_lanes_pkg.sv by default")
    args = parser.parse_args()

    lanes = package_lanes(args.lanes_package)
    PHASES.update(phases(lanes))
    print(f"{lanes} lanes: {PHASES['mopa8']} phases an INT8 MOPA, {PHASES['mopa16']} an INT16 MOPA")

    failures = []
    variants = [("without", False), ("with", True)]

    # CASES
    row = "{:20} {:>6} {:>6} {:>6} {:>6} {:>10} {:>10} {:>10} {:>10}"
    print("wait: longest run of edges with ro_valid low, ro_ready high and a row held")
    print(f"end: last edge, after X, of a wait run starting before X+{PACED_START}")
    print(f"late: longest wait run starting at X+{PACED_START} or later")
    print("out: rows out an edge with ro_ready high and a row held")
    print("held: rows out an edge with a row held")
    print("issue: STOREs and STATUSes issued an edge, first to last")
    print("- without pacing, + with pacing; two rates are the two values of the toggle at the start")
    print(row.format("case", "wait -", "wait +", "end +", "late +", "out -", "out +", "held +", "issue +"))
    for name, commands, ready in CASES:
        result = {label: Both(commands, ready, pacing) for label, pacing in variants}
        without, paced = result["without"], result["with"]
        print(row.format(name, without.worst("wait_max"), paced.worst("wait_max"), paced.worst("onset_end"),
                         paced.worst("paced_wait_max"), rate(without.rates()), rate(paced.rates()),
                         rate(paced.rates("held_edge_rate")), rate(paced.rates("issue_rate"))))
        for label, pacing in variants:
            failures += [f"{name}, {label} pacing: {error}" for error in result[label].errors]
            if pacing or args.bound_without_pacing:
                for run in result[label].results:
                    failures += bounds_failures(f"{name}, {label} pacing", run)

    print("steady rows out an edge, the two values of the toggle at the start")
    for name, ready in STEADY:
        figures = []
        for label, pacing in variants:
            found = [steady_rate(ready, pacing, parity) for parity in (0, 1)]
            figures.append("/".join(f"{value:.3f}" for value, _ in found))
            failures += [f"steady {name}, {label} pacing: {error}" for _, errors in found for error in errors]
        print(f"  {name:18} without pacing {figures[0]}, with pacing {figures[1]}")

    print("MOPAs issued an edge while rows are held, the two values of the toggle at the start")
    for mix in ISSUE_MIXES:
        figures = []
        for label, pacing in variants:
            found = [issue_while_held(mix, pacing, parity) for parity in (0, 1)]
            if None in found:
                failures.append(f"issue while held, {', '.join(mix)}: the staging emptied")
                found = [value or 0 for value in found]
            figures.append("/".join(f"{value:.3f}" for value in found))
        print(f"  {', '.join(mix):40} without pacing {figures[0]}, with pacing {figures[1]}")

    # RANDOM RUNS
    for label, pacing in variants:
        generator = random.Random(args.seed)
        worst = end = paced = 0
        for _ in range(args.random):
            commands, ready, edges = random_case(generator)
            result = Run(commands, ready, edges, pacing, generator.randrange(2)).simulate()
            worst = max(worst, result.wait_max())
            end = max(end, result.onset_end())
            paced = max(paced, result.paced_wait_max())
            failures += [f"random, {label} pacing: {error}" for error in result.errors]
            if pacing or args.bound_without_pacing:
                failures += bounds_failures(f"random, {label} pacing", result)
        print(f"random runs {label} pacing: {args.random}, wait max {worst}, onset runs end by X+{end},"
              f" later runs {paced}")

    # EXHAUSTIVE SEARCH
    if args.explore:
        for label, pacing in variants:
            if not pacing and not args.bound_without_pacing:
                continue
            states, best, seen = explore(pacing)
            end = best["onset end"][0]
            print(f"search {label} pacing: {states} states, wait max {best['wait'][0]}, onset runs end by"
                  f" X+{end}{' or later' if end == SINCE_CAP else ''}, later runs {best['paced'][0]}")
            found = (best["wait"][0], best["onset end"][0], best["paced"][0])
            if found != (WAIT_BOUND, ONSET_END, PACED_BOUND):
                failures.append(f"search, {label} pacing: wait {found[0]}, end X+{found[1]}, later {found[2]},"
                                f" expected {WAIT_BOUND}, X+{ONSET_END} and {PACED_BOUND}")
            if args.trace:
                for kind in best:
                    print(f"worst {kind} path:")
                    for state, ro_ready in witness(seen, best[kind][1])[-24:]:
                        print(f"  ro_ready {int(ro_ready)} {state[0]} head {state[1]} run {state[2]}"
                              f" since X {state[4]}")

    if WAIT_BOUND > GOAL:
        failures.append(f"wait bound {WAIT_BOUND} over the goal {GOAL}")
    for failure in failures[:40]:
        print("FAIL", failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
