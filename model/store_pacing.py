import argparse
import random
import sys
from collections import deque, namedtuple

from mma_model import package_lanes

LANES = package_lanes()
PHASES = {"mopa8": 32 // LANES, "mopa16": 64 // LANES}
ROW_COMMANDS = ("store", "status")
ARRIVAL = 7          # issue edge to the edge at which the store staging takes the row
DEPTH = 64           # store staging slots
ONSET_BOUND = 9      # wait bound while rows issued before the pacing arrive
PACED_BOUND = 2      # wait bound once only rows issued under the pacing arrive
GOAL = 10            # bench_store_wait_max

# A pipe entry is 0 for no row, PACED for a row issued while the staging held
# rows, and UNPACED for one issued while it was empty.
PACED = 1
UNPACED = 2

State = namedtuple("State", "pipe stored landing ro_valid slots done_q mopa_left parity")
Edge = namedtuple("Edge", "held wait arrival to_output to_sram read done pop issue_row")


def initial_state(parity):
    return State((0,) * ARRIVAL, 0, False, False, 0, False, 0, bool(parity))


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
    is_row = head in ROW_COMMANDS
    slot_free = state.slots < DEPTH and (not pacing or not held or state.parity)
    pop = head is not None and state.mopa_left == 0 and (not is_row or slot_free)
    issue_row = pop and is_row
    kind = (PACED if held else UNPACED) if issue_row else 0

    new = State(
        pipe=(kind,) + state.pipe[:-1],
        stored=state.stored + to_sram - read,
        landing=read,
        ro_valid=to_output or state.landing or (state.ro_valid and not ro_ready),
        slots=state.slots + issue_row - state.done_q,
        done_q=done,
        mopa_left=PHASES.get(head, 1) - 1 if pop else max(state.mopa_left - 1, 0),
        parity=not state.parity,
    )
    wait = not state.ro_valid and ro_ready and held
    return new, Edge(held, wait, arrival, to_output, to_sram, read, done, pop, issue_row)


# CYCLE MODEL WITH ROWS

class Run:
    def __init__(self, commands, ready, ready_edges, pacing, parity=0):
        self.queue = deque(commands)
        self.ready = ready
        self.ready_edges = ready_edges
        self.pacing = pacing
        self.state = initial_state(parity)
        self.edge = 0
        self.pipe_tags = deque([None] * ARRIVAL)
        self.sram = deque()
        self.landing_tag = None
        self.output_tag = None
        self.issued = []           # (issue edge, kind), indexed by tag
        self.taken = []
        self.waits = []
        self.wide_waits = []
        self.held_edges = 0
        self.held_taken = 0
        self.errors = []

    def drained(self):
        return not self.queue and not any(self.state.pipe) and not self.sram \
            and not self.state.landing and not self.state.ro_valid

    def advance(self):
        state = self.state
        head = self.queue[0] if self.queue else None
        ro_ready = bool(self.ready(self.edge)) if self.edge < self.ready_edges else True
        new, edge = step(state, None if head == "gap" else head, ro_ready, self.pacing)

        # Rows held as a black-box testbench sees them: issued, arrival edge
        # passed and not yet transferred.
        arrived = sum(1 for issue, _ in self.issued if issue + ARRIVAL < self.edge)
        wide_held = arrived - len(self.taken)
        self.wide_waits.append(not state.ro_valid and ro_ready and wide_held > 0)
        self.waits.append(edge.wait)
        if edge.held and ro_ready:
            self.held_edges += 1
            self.held_taken += edge.done

        # ROWS
        arriving = self.pipe_tags.pop()
        if (arriving is not None) != bool(edge.arrival):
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
            self.issued.append((self.edge, new.pipe[0]))
        else:
            self.pipe_tags.appendleft(None)

        # CHECKS
        if len(self.sram) != new.stored or new.stored > DEPTH:
            self.errors.append(f"edge {self.edge}: {len(self.sram)} rows in the SRAM, count {new.stored}")
        if (self.output_tag is not None) != new.ro_valid:
            self.errors.append(f"edge {self.edge}: ro_valid {new.ro_valid} with row {self.output_tag}")
        self.state = new
        self.edge += 1

    def simulate(self, limit=20000):
        while self.edge < self.ready_edges or not self.drained():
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
        return max(runs(self.waits), default=0)

    def paced_wait_max(self):
        # A run during which, or at the edge before which, a row issued with
        # the staging empty arrives belongs to the onset.
        unpaced = [issue + ARRIVAL for issue, kind in self.issued if kind == UNPACED]
        paced = [length for start, length in runs(self.waits, starts=True)
                 if not any(start - 1 <= arrival < start + length for arrival in unpaced)]
        return max(paced, default=0)

    def held_rate(self):
        return self.held_taken / self.held_edges if self.held_edges else None

    def issue_rate(self):
        edges = [issue for issue, _ in self.issued]
        return len(edges) / (edges[-1] - edges[0] + 1) if edges else None


def runs(flags, starts=False):
    found = []
    start = None
    for edge, flag in enumerate(list(flags) + [False]):
        if flag and start is None:
            start = edge
        elif not flag and start is not None:
            found.append((start, edge - start) if starts else edge - start)
            start = None
    return found


# EXHAUSTIVE SEARCH
# Every reachable state of the timing model under any ro_ready sequence and
# any command sequence, with the queue head empty at any edge. The state
# carries the length of the current wait run, whether it is an onset run, and
# whether the row arriving at the last edge was unpaced.

HEADS = (None, "store", "nop", "mopa16")


def explore(pacing, depth_cap=400):
    start = (initial_state(0), None, 0, False, False)
    seen = {start: None}
    frontier = [start]
    best = {"onset": (0, None), "paced": (0, None)}
    while frontier:
        following = []
        for node in frontier:
            state, head, run, onset, last_unpaced = node
            for ro_ready in (False, True):
                new, edge = step(state, head, ro_ready, pacing)
                unpaced_now = edge.arrival == UNPACED
                if edge.wait:
                    onset_next = (onset or unpaced_now) if run else (last_unpaced or unpaced_now)
                    run_next = min(run + 1, depth_cap)
                else:
                    run_next, onset_next = 0, False
                    if run:
                        kind = "onset" if onset else "paced"
                        if run > best[kind][0]:
                            best[kind] = (run, node)
                heads = HEADS if head is None or edge.pop else (head,)
                for next_head in heads:
                    child = (new, next_head, run_next, onset_next, unpaced_now)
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
    ("ready toggling, long", repeat(["store"], 2000), lambda edge: edge % 2),
    ("STORE, INT8 MOPA", repeat(["store", "mopa8"]), mixed_ready),
    ("STORE, INT16 MOPA", repeat(["store", "mopa16"]), mixed_ready),
    ("STORE, ZERO", repeat(["store", "zero"]), mixed_ready),
    ("STORE, NOP, NOP", repeat(["store", "nop", "nop"]), mixed_ready),
    ("STORE, STATUS", repeat(["store", "status"]), mixed_ready),
    ("STORE, gap", repeat(["store", "gap"]), mixed_ready),
    ("STOREs, ready high", repeat(["store"], 200), lambda edge: True),
]


class Worst:
    # Both values of the toggle at a start without reset, the worse kept
    def __init__(self, commands, ready, pacing):
        edges = max(400, 2 * len(commands))
        self.results = [Run(commands, ready, edges, pacing, parity).simulate() for parity in (0, 1)]
        self.errors = [error for result in self.results for error in result.errors]

    def wait_max(self):
        return max(result.wait_max() for result in self.results)

    def paced_wait_max(self):
        return max(result.paced_wait_max() for result in self.results)

    def held_rate(self):
        return min((result.held_rate() for result in self.results), key=lambda value: value or 0)

    def issue_rate(self):
        return min(result.issue_rate() for result in self.results)


def random_case(generator, edges=300):
    mix = generator.choice([["store"], ["store", "status"], ["store", "nop"], ["store", "mopa16"],
                            ["store", "store", "mopa8", "zero"], ["store", "gap"],
                            ["store", "store", "mopa16", "nop", "gap"]])
    commands = [generator.choice(mix) for _ in range(edges)]
    low = generator.choice([0.05, 0.2, 0.5, 0.8])
    pattern = [generator.random() >= low for _ in range(edges)]
    return commands, lambda edge: pattern[edge], edges


def rate(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=2000, help="random runs a variant")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--explore", action="store_true", help="also search every reachable state")
    parser.add_argument("--bound-without-pacing", action="store_true",
                        help="hold the variant without pacing to the bounds too, which must fail")
    parser.add_argument("--trace", action="store_true", help="print the worst path of the search")
    args = parser.parse_args()

    failures = []
    variants = [("without", False), ("with", True)]

    # CASES
    row = "{:22} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8}"
    print("wait: longest run of edges with ro_valid low, ro_ready high and rows held")
    print("paced: the same, leaving out runs with rows from before the pacing arriving")
    print("out: rows out an edge while rows are held and ro_ready is high")
    print("issue: STOREs and STATUSes issued an edge")
    print("- without pacing, + with pacing")
    print(row.format("case", "wait -", "wait +", "paced +", "out -", "out +", "issue -", "issue +"))
    for name, commands, ready in CASES:
        result = {label: Worst(commands, ready, pacing) for label, pacing in variants}
        without, paced = result["without"], result["with"]
        print(row.format(name, without.wait_max(), paced.wait_max(), paced.paced_wait_max(),
                         rate(without.held_rate()), rate(paced.held_rate()),
                         rate(without.issue_rate()), rate(paced.issue_rate())))
        for label, pacing in variants:
            failures += [f"{name}, {label} pacing: {error}" for error in result[label].errors]
            if pacing or args.bound_without_pacing:
                if result[label].wait_max() > ONSET_BOUND:
                    failures.append(f"{name}, {label} pacing: wait {result[label].wait_max()} over {ONSET_BOUND}")
                if result[label].paced_wait_max() > PACED_BOUND:
                    failures.append(f"{name}, {label} pacing: paced wait {result[label].paced_wait_max()}"
                                    f" over {PACED_BOUND}")

    # RANDOM RUNS
    for label, pacing in variants:
        generator = random.Random(args.seed)
        worst = paced = 0
        for _ in range(args.random):
            commands, ready, edges = random_case(generator)
            result = Run(commands, ready, edges, pacing, generator.randrange(2)).simulate()
            worst = max(worst, result.wait_max())
            paced = max(paced, result.paced_wait_max())
            failures += [f"random, {label} pacing: {error}" for error in result.errors]
        print(f"random runs {label} pacing: {args.random}, wait max {worst}, paced wait max {paced}")
        if (pacing or args.bound_without_pacing) and (worst > ONSET_BOUND or paced > PACED_BOUND):
            failures.append(f"random, {label} pacing: wait {worst}, paced {paced}")

    # EXHAUSTIVE SEARCH
    if args.explore:
        for label, pacing in variants:
            if not pacing and not args.bound_without_pacing:
                continue
            states, best, seen = explore(pacing)
            print(f"search {label} pacing: {states} states, wait max {best['onset'][0]} at the onset,"
                  f" {best['paced'][0]} after it")
            if best["onset"][0] != ONSET_BOUND or best["paced"][0] != PACED_BOUND:
                failures.append(f"search, {label} pacing: onset {best['onset'][0]}, paced {best['paced'][0]},"
                                f" expected {ONSET_BOUND} and {PACED_BOUND}")
            if args.trace:
                for kind in ("onset", "paced"):
                    print(f"worst {kind} path:")
                    for state, ro_ready in witness(seen, best[kind][1])[-24:]:
                        print(f"  ro_ready {int(ro_ready)} {state[0]} head {state[1]} run {state[2]}")

    if ONSET_BOUND > GOAL:
        failures.append(f"onset bound {ONSET_BOUND} over the goal {GOAL}")
    for failure in failures[:40]:
        print("FAIL", failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
