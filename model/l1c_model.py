#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE_FILE = ROOT / "tests" / "cases" / "snoop_responses.hex"
CASE_LIST = ROOT / "tests" / "cases" / "list.txt"

STATES = ("I", "SC", "UC", "UD")
WRITE_BACK_ENTRY = "WB"

# CRRESP bits
DATA_TRANSFER = 0x01
ERROR = 0x02
PASS_DIRTY = 0x04
IS_SHARED = 0x08
WAS_UNIQUE = 0x10

READ_ONCE = 0b0000
READ_SHARED = 0b0001
READ_CLEAN = 0b0010
READ_NOT_SHARED_DIRTY = 0b0011
READ_UNIQUE = 0b0111
CLEAN_SHARED = 0b1000
CLEAN_INVALID = 0b1001
MAKE_INVALID = 0b1101

SHARING_SNOOPS = (READ_SHARED, READ_CLEAN, READ_NOT_SHARED_DIRTY)
INVALIDATING_SNOOPS = (READ_UNIQUE, CLEAN_INVALID, MAKE_INVALID)
LINE_SNOOPS = (READ_ONCE,) + SHARING_SNOOPS + (CLEAN_SHARED,) + INVALIDATING_SNOOPS

# Snoops that a write-back entry answers with its data. Every other line snoop waits for the entry's write
# response and is then answered from the array, where the line is invalid.
ENTRY_ANSWERED_SNOOPS = (READ_ONCE,) + SHARING_SNOOPS
ENTRY_RESPONSE = DATA_TRANSFER | IS_SHARED

# (crresp, next state) for each snoop and array state, as the interface document gives them
SNOOP_TABLE = {
    READ_ONCE: {"I": (0x00, "I"), "SC": (0x09, "SC"), "UC": (0x19, "UC"), "UD": (0x19, "UD")},
    READ_SHARED: {"I": (0x00, "I"), "SC": (0x09, "SC"), "UC": (0x19, "SC"), "UD": (0x1D, "SC")},
    READ_UNIQUE: {"I": (0x00, "I"), "SC": (0x00, "I"), "UC": (0x10, "I"), "UD": (0x15, "I")},
    CLEAN_SHARED: {"I": (0x00, "I"), "SC": (0x08, "SC"), "UC": (0x18, "UC"), "UD": (0x1D, "UC")},
    MAKE_INVALID: {"I": (0x00, "I"), "SC": (0x00, "I"), "UC": (0x10, "I"), "UD": (0x10, "I")},
}
SNOOP_TABLE[READ_CLEAN] = SNOOP_TABLE[READ_SHARED]
SNOOP_TABLE[READ_NOT_SHARED_DIRTY] = SNOOP_TABLE[READ_SHARED]
SNOOP_TABLE[CLEAN_INVALID] = SNOOP_TABLE[READ_UNIQUE]

# Comparator and walk figures of the specification, in core cycles.
LOCKSTEP_DELAY = 2
BEAT_TAP_STAGES = 1
COMPARE_DELAY_STAGES = 2
COMPARE_STAGES = 1
MISMATCH_FLOP_STAGES = 1
LINES_PER_CACHE = 256
BEATS_PER_LINE = 4


def entry_waits(code):
    """True when a snoop that meets a write-back entry waits for the entry's write response."""
    return code in SNOOP_TABLE and code not in ENTRY_ANSWERED_SNOOPS


def snoop_response(code, state, poisoned=False):
    """CRRESP and next state for a snoop to a line in an array state or in a write-back entry.

    The entry answers read snoops with its data but without PassDirty, because its WriteBack still takes the
    dirty data to memory, and without WasUnique, because the reader may keep a shared copy. A snoop that
    would take ownership waits until the WriteBack has completed.
    """
    if code not in SNOOP_TABLE:
        return 0x00, state
    if state == WRITE_BACK_ENTRY:
        if entry_waits(code):
            response, next_state = SNOOP_TABLE[code]["I"]
        else:
            response, next_state = ENTRY_RESPONSE, WRITE_BACK_ENTRY
    else:
        response, next_state = SNOOP_TABLE[code][state]
    if poisoned and response & DATA_TRANSFER:
        response |= ERROR
    return response, next_state


def allowed_responses(code):
    """Every CRRESP, without the error bit, that a snoop with this code may get."""
    states = STATES + (WRITE_BACK_ENTRY,) if code in SNOOP_TABLE else ("I",)
    return sorted({snoop_response(code, state)[0] for state in states})


def table_lines():
    lines = []
    for code in range(16):
        mask = 0
        for response in allowed_responses(code):
            mask |= 1 << response
        lines.append(f"{mask:08x}")
    return lines


def fill_state(request, rresp):
    """State in which a fill installs its line, or None when the read is an error."""
    shared = bool(rresp & 0x8)
    dirty = bool(rresp & 0x4)
    if rresp & 0x3:
        return None
    if shared and (dirty or request == READ_UNIQUE):
        return None
    if shared:
        return "SC"
    return "UD" if dirty else "UC"


def mismatch_latency():
    """Cycles from A's beat handshake at the port to the mismatch flop's output."""
    return BEAT_TAP_STAGES + COMPARE_DELAY_STAGES + COMPARE_STAGES + MISMATCH_FLOP_STAGES


def comparator(beats_a, beats_b):
    """Cycles in which mismatch pulses, given each cache's beats keyed by the cycle of their port handshake.

    A beat is (line, index, data). Cache B's twin of A's beat comes LOCKSTEP_DELAY cycles later. A beat
    without its twin, or with different content, gives one pulse, mismatch_latency() after A's cycle.
    """
    pulses = []
    cycles = sorted(set(beats_a) | {cycle - LOCKSTEP_DELAY for cycle in beats_b})
    for cycle in cycles:
        if beats_a.get(cycle) != beats_b.get(cycle + LOCKSTEP_DELAY):
            pulses.append(cycle + mismatch_latency())
    return pulses


# Phases of a mode change with every line dirty and an idle fabric, from the specification's table. The walk
# runs beside the drain, so a store miss with a dirty victim costs the walk its victim's four W beats and the
# pipeline cycles of its victim reads, tag write and replays.
MODE_CHANGE_PHASES = (
    ("hold raised, walk started", lambda misses: 3),
    ("walk of every line, its start and the last write response", lambda misses: LINES_PER_CACHE * BEATS_PER_LINE + 12),
    ("victim beats and drain cycles beside the walk", lambda misses: 10 * misses),
    ("valid clear, swap and release", lambda misses: 2),
)


def mode_change_bound(misses):
    """Cycles of a mode change with every line dirty and `misses` store misses with dirty victims outstanding."""
    return sum(phase(misses) for _, phase in MODE_CHANGE_PHASES)


# WriteBack error records, from the B handshake at the port.
RECORD_STAGES = 1
PULSE_STAGES = 2
WALK_ID = 0xF
WRITE_ERROR_COUNT_LIMIT = 127


def write_failed(bresp):
    """SLVERR and DECERR fail a WriteBack, OKAY and EXOKAY do not."""
    return bool(bresp & 0x2)


class WriteBackRecord:
    """One cache's record: STATUS flag, saturating WB_ERROR count and the first failure since the last clear."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.seen = False
        self.count = 0
        self.walk = False
        self.line = 0

    def cycle(self, failure=None, clear=None):
        """One core cycle. A failure is (bid, line), a clear the value written to WB_ERROR_x.

        The clear compares its bits 6:0 with the count before this cycle's failure and is ignored unless they are
        equal, so a failure after software's read survives its clear. An accepted clear goes first.
        """
        if clear is not None and clear & 0x7F == self.count:
            self.reset()
        if failure is None or self.count == WRITE_ERROR_COUNT_LIMIT:
            return
        bid, line = failure
        self.count += 1
        if not self.seen:
            self.seen = True
            self.walk = bid == WALK_ID
            self.line = 0 if self.walk else line

    def wb_line(self):
        return (self.line << 6) | (int(self.walk) << 1) | int(self.seen)


def recorded_by(port, lockstep):
    """Caches whose records take a failed B handshake at a port. Cache B's lockstep copies of port A's B transfers
    are neither recorded nor pulsed, so a failure in lockstep is reported once, by cache A."""
    return [port] if not (lockstep and port == 1) else []


def write_failure_pulses(failures_a, failures_b, compares=()):
    """Cycles of mismatch high for failed B handshakes at either port and for compare pulses, one pulse per cycle.

    Returns the pulse cycles and the count that MISMATCH_COUNT takes, which holds the compares only.
    """
    pulses = {cycle + RECORD_STAGES + PULSE_STAGES for cycle in set(failures_a) | set(failures_b)}
    pulses |= set(compares)
    return sorted(pulses), len(set(compares))


def ring_outcome(handshake, access, write):
    """What a ring access in core cycle `access` meets of a failure handshaken at `handshake`, with the record
    holding a count that the clear carries. Returns "after" when the failure shows in the read or survives the
    clear as the record's only failure, "before" when the read misses it or the clear is ignored."""
    record = handshake + RECORD_STAGES
    if write:
        return "after" if access <= record else "before"
    return "after" if access > record else "before"


class CacheModel:
    """Line states of one cache, each a set of the states that the free choices allow."""

    def __init__(self, name):
        self.name = name
        self.lines = {}

    def states(self, line):
        return self.lines.get(line, {"I"})

    def clear(self):
        self.lines = {}

    def set_lines(self, line):
        index = (line >> 6) & 0x3F
        return [other for other in self.lines if (other >> 6) & 0x3F == index and self.lines[other] != {"I"}]

    def install(self, line, states):
        self.lines[line] = set(states)
        crowded = self.set_lines(line)
        if len(crowded) > 4:
            for other in crowded:
                self.lines[other] = self.lines[other] | {"I"}

    def snoop(self, line, code):
        responses = set()
        next_states = set()
        for state in self.states(line):
            response, next_state = snoop_response(code, state)
            responses.add(response)
            next_states.add(next_state)
        self.lines[line] = next_states
        return responses


class PairModel:
    """Both caches and the fabric's choices, one completed transaction at a time."""

    def __init__(self):
        self.caches = [CacheModel("A"), CacheModel("B")]
        self.lockstep = False
        self.forced = [[], []]
        self.expected = [None, None]
        self.problems = []

    def expect(self, port, responses):
        """Compares the CRRESP that a case expects at the next snoop of a port with the model's."""
        expected, self.expected[port] = self.expected[port], None
        if expected is not None and responses != {expected}:
            self.problems.append(f"expects CRRESP {expected:02x} on port {'AB'[port]}, the model gives "
                                 + ", ".join(f"{response:02x}" for response in sorted(responses)))

    def read(self, port, line, request):
        cache = self.caches[port]
        peer = self.caches[1 - port]
        kept = False
        if not self.lockstep:
            code = READ_SHARED if request == READ_NOT_SHARED_DIRTY else READ_UNIQUE
            responses = peer.snoop(line, code)
            self.expect(1 - port, responses)
            kept = all(response & IS_SHARED for response in responses)
        if self.forced[port]:
            state = fill_state(request, self.forced[port].pop(0))
            states = {state} if state else {"I"}
        elif request == READ_UNIQUE:
            states = {"UC", "UD"}
        elif kept:
            states = {"SC"}
        else:
            states = {"SC", "UC", "UD"}
        cache.install(line, states)

    def load(self, port, line):
        if self.lockstep and port == 1:
            return
        if self.caches[port].states(line) == {"I"}:
            self.read(port, line, READ_NOT_SHARED_DIRTY)
        elif "I" in self.caches[port].states(line):
            self.caches[port].lines[line] = self.caches[port].states(line) | {"SC", "UC", "UD"}

    def store(self, port, line):
        if self.lockstep and port == 1:
            return
        cache = self.caches[port]
        states = cache.states(line)
        if states <= {"UC", "UD"}:
            cache.lines[line] = {"UD"}
            return
        if states <= {"I", "SC"}:
            cache.lines[line] = {"I"}
            self.read(port, line, READ_UNIQUE)
            if cache.states(line) <= {"UC", "UD"}:
                cache.lines[line] = {"UD"}
            return
        cache.lines[line] = {"UD", "I"}

    def snoop(self, port, line, code):
        return self.caches[port].snoop(line, code)

    def change_mode(self, lockstep):
        """Walks, clears and swaps; returns the lines written back on each port.

        Entering lockstep both caches walk to their own ports. Leaving it only cache A's walk reaches the
        fabric, since cache B walks two cycles behind A inside the block.
        """
        written = [[], []]
        if lockstep == self.lockstep:
            return written
        for port, cache in enumerate(self.caches):
            if port == 1 and self.lockstep:
                continue
            written[port] = sorted(line for line, states in cache.lines.items() if "UD" in states)
        for cache in self.caches:
            cache.clear()
        self.lockstep = lockstep
        return written

    def reset(self):
        for cache in self.caches:
            cache.clear()
        self.lockstep = False
        self.forced = [[], []]
        self.expected = [None, None]


def check_case_file(path, model=None):
    """Replays a directed case file and returns the expectations that the model's rules contradict.

    Core requests take effect at the next quiet, wait, regular snoop or mode change, because the bench
    issues them together, and not before the fabric stops holding its transactions. A snoop_ahead is
    ordered before the requests still pending, as the fabric does, and a snoop_entry meets the line in
    a write-back entry.
    """
    model = model or PairModel()
    problems = []
    pending = []
    held = [False]

    def settle():
        if held[0]:
            return
        for action, port, line in pending:
            action(port, line)
        pending.clear()

    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        try:
            if command == "case":
                settle()
                model.reset()
            elif command in ("load", "store"):
                port = "ab".index(arguments[0])
                line = int(arguments[1], 16) >> 6
                pending.append((model.load if command == "load" else model.store, port, line))
            elif command in ("snoop", "snoop_ahead", "snoop_entry"):
                if command != "snoop_ahead":
                    settle()
                port = "ab".index(arguments[0])
                line = int(arguments[1], 16) >> 6
                code = int(arguments[2], 16)
                if command == "snoop_entry":
                    responses = {snoop_response(code, WRITE_BACK_ENTRY)[0]}
                    model.caches[port].lines[line] = {"I"}
                else:
                    responses = model.snoop(port, line, code)
                if model.lockstep and port == 1:
                    responses = {0}
                if len(arguments) > 3:
                    expected = int(arguments[3], 16)
                    if responses != {expected}:
                        problems.append(f"{path}:{number}: expects CRRESP {expected:02x}, the model gives "
                                        + ", ".join(f"{response:02x}" for response in sorted(responses)))
            elif command == "expect_cr":
                model.expected["ab".index(arguments[0])] = int(arguments[1], 16)
            elif command == "write_line":
                settle()
                line = int(arguments[0], 16) >> 6
                if any(cache.states(line) != {"I"} for cache in model.caches):
                    problems.append(f"{path}:{number}: the fabric writes line {line << 6:08x} while a cache may hold it")
            elif command == "rresp":
                model.forced["ab".index(arguments[0])].append(int(arguments[1], 16))
            elif command == "mode":
                settle()
                model.change_mode(arguments[0] == "lockstep")
            elif command == "reset":
                pending.clear()
                model.reset()
            elif command in ("quiet", "wait"):
                settle()
            elif command == "fabric" and arguments[0] == "hold_starts":
                held[0] = arguments[1] != "0"
            elif command not in ("fabric", "measure", "ring_write", "ring_read", "mismatch", "expect_mismatch",
                                 "mirror", "expect_ar", "during_mode", "expect_memory", "exact_snoop_data"):
                problems.append(f"{path}:{number}: unknown command {command}")
        except (IndexError, ValueError) as error:
            problems.append(f"{path}:{number}: cannot read '{raw.strip()}' ({error})")
        problems.extend(f"{path}:{number}: {problem}" for problem in model.problems)
        model.problems.clear()
    settle()
    problems.extend(f"{path}: {problem}" for problem in model.problems)
    return problems


def case_files():
    if not CASE_LIST.exists():
        return []
    names = [line.split("#", 1)[0].strip() for line in CASE_LIST.read_text().splitlines()]
    return [CASE_LIST.parent / name for name in names if name]


# SELF-TEST

def table_faults(table):
    faults = []
    for code, rows in table.items():
        for state, (response, next_state) in rows.items():
            if response & PASS_DIRTY and not response & DATA_TRANSFER:
                faults.append(f"snoop {code:04b} in {state}: PassDirty without data")
            if response & PASS_DIRTY and state != "UD":
                faults.append(f"snoop {code:04b} in {state}: PassDirty from a clean line")
            if bool(response & WAS_UNIQUE) != (state in ("UC", "UD")):
                faults.append(f"snoop {code:04b} in {state}: WasUnique does not match the state")
            if state == "I" and response:
                faults.append(f"snoop {code:04b} in I: answered {response:02x}")
            if code in INVALIDATING_SNOOPS and next_state != "I":
                faults.append(f"snoop {code:04b} in {state}: line kept after an invalidating snoop")
            if next_state != "I" and response & IS_SHARED == 0 and code not in (READ_ONCE,) and state != "I":
                if code != CLEAN_SHARED:
                    faults.append(f"snoop {code:04b} in {state}: line kept without IsShared")
            if state == "UD" and next_state not in ("UD",) and not response & PASS_DIRTY and code != MAKE_INVALID:
                faults.append(f"snoop {code:04b} in UD: dirty data dropped")
            if next_state == "UD" and code != READ_ONCE:
                faults.append(f"snoop {code:04b} in {state}: line left dirty after sharing it")
    return faults


def scenario_faults(table):
    saved = dict(SNOOP_TABLE)
    wanted = dict(table)
    SNOOP_TABLE.clear()
    SNOOP_TABLE.update(wanted)
    faults = []
    try:
        pair = PairModel()
        line = 0x80000040 >> 6
        pair.forced[0].append(0b0000)
        pair.store(0, line)
        if pair.caches[0].states(line) != {"UD"}:
            faults.append("a store miss with a UC fill does not leave UD")
        pair.load(1, line)
        if pair.caches[0].states(line) != {"SC"} or pair.caches[1].states(line) != {"SC"}:
            faults.append("a load of a line dirty in the other cache does not leave both in SC")
        if pair.snoop(0, line, CLEAN_INVALID) != {0x00}:
            faults.append("CleanInvalid of an SC line is not answered 00")
        pair.forced[1].append(0b0100)
        pair.store(1, line)
        if pair.snoop(1, line, READ_SHARED) != {0x1D}:
            faults.append("ReadShared of a UD line is not answered 1D")
        if pair.snoop(1, line, CLEAN_SHARED) != {0x08}:
            faults.append("CleanShared of the now SC line is answered wrongly")
        for code in ENTRY_ANSWERED_SNOOPS:
            if snoop_response(code, WRITE_BACK_ENTRY) != (0x09, WRITE_BACK_ENTRY):
                faults.append(f"snoop {code:04b} to a write-back entry is not answered 09 from the entry")
        for code in INVALIDATING_SNOOPS + (CLEAN_SHARED,):
            if not entry_waits(code) or snoop_response(code, WRITE_BACK_ENTRY)[0] != 0x00:
                faults.append(f"snoop {code:04b} to a write-back entry does not wait for the write response")
        if snoop_response(READ_SHARED, "UD", poisoned=True)[0] != 0x1F:
            faults.append("poisoned snoop data do not set the error bit")
        if fill_state(READ_NOT_SHARED_DIRTY, 0b1100) is not None or fill_state(READ_UNIQUE, 0b1000) is not None:
            faults.append("an IsShared response that the request does not permit is not an error")
        beats = {10: (0x200001, 0, 0x1234), 11: (0x200001, 1, 0x5678)}
        if comparator(beats, {cycle + LOCKSTEP_DELAY: beat for cycle, beat in beats.items()}):
            faults.append("identical beats two cycles apart raise mismatch")
        corrupted = {cycle + LOCKSTEP_DELAY: beat for cycle, beat in beats.items()}
        corrupted[12] = (0x200001, 0, 0x1235)
        if comparator(beats, corrupted) != [15]:
            faults.append("a corrupted beat of B does not give one pulse five cycles after A's beat")
        if comparator(beats, {13: beats[11]}) != [15]:
            faults.append("a beat without its twin does not give one pulse")
        walk = PairModel()
        walk.forced[0].append(0b0000)
        walk.store(0, 0x200001)
        walk.forced[1].append(0b0100)
        walk.load(1, 0x200002)
        if walk.change_mode(True) != [[0x200001], [0x200002]]:
            faults.append("entering lockstep does not walk the dirty lines of both caches")
        walk.forced[0].append(0b0000)
        walk.store(0, 0x200003)
        if walk.change_mode(False) != [[0x200003], []]:
            faults.append("leaving lockstep walks cache B or misses a dirty line of A")
        if mismatch_latency() != 5:
            faults.append(f"mismatch latency {mismatch_latency()}, the specification plans 5")
        if mode_change_bound(5) != 1091 or mode_change_bound(5) > 1100:
            faults.append(f"mode change bound {mode_change_bound(5)} with five misses, the specification derives 1,091")
        faults.extend(write_record_faults())
    finally:
        SNOOP_TABLE.clear()
        SNOOP_TABLE.update(saved)
    return faults


def write_record_faults():
    faults = []
    victim, other = 0x200041, 0x200082
    if [write_failed(bresp) for bresp in range(4)] != [False, False, True, True]:
        faults.append("OKAY or EXOKAY fails a WriteBack, or SLVERR or DECERR does not")
    record = WriteBackRecord()
    record.cycle((1, victim))
    record.cycle((WALK_ID, 0))
    if (record.count, record.wb_line()) != (2, (victim << 6) | 1):
        faults.append("a second failure changes the first failure's record")
    record.cycle(clear=1)
    record.cycle(clear=0x83)
    if record.count != 2:
        faults.append("a clear that does not carry the count changes the record")
    record.cycle((0, other), clear=0x102)
    if (record.count, record.wb_line()) != (1, (other << 6) | 1):
        faults.append("a clear carrying the count in the cycle of a failure does not clear first and then record it")
    record.cycle((0, victim))
    record.cycle((0, other), clear=1)
    if (record.count, record.wb_line()) != (3, (other << 6) | 1):
        faults.append("a clear carrying the count from before an earlier failure is not ignored")
    record.cycle(clear=3)
    record.cycle((WALK_ID, victim))
    if (record.count, record.wb_line()) != (1, 0b11):
        faults.append("a failed walk WriteBack is not recorded with the walk bit and a zero line")
    for _ in range(300):
        record.cycle((0, other))
    if (record.count, record.wb_line(), record.seen) != (WRITE_ERROR_COUNT_LIMIT, 0b11, True):
        faults.append("the count does not stop at 127 with the first failure kept")
    record.cycle((0, other), clear=WRITE_ERROR_COUNT_LIMIT)
    if (record.count, record.wb_line()) != (1, (other << 6) | 1):
        faults.append("a saturated record is not cleared by a write of 127")
    if recorded_by(1, True) or recorded_by(0, True) != [0] or recorded_by(1, False) != [1]:
        faults.append("lockstep copies are recorded, or a port's failure misses its own cache")
    if write_failure_pulses([10, 20], [10, 30]) != ([13, 23, 33], 0):
        faults.append("failures of both caches in one cycle do not give one pulse, or MISMATCH_COUNT counts them")
    if write_failure_pulses([10], [], compares=[13]) != ([13], 1):
        faults.append("a failure's pulse in the cycle of a compare's pulse is not one pulse counted once")
    outcomes = [ring_outcome(100, access, write=True) for access in (100, 101, 102)]
    if outcomes != ["after", "after", "before"]:
        faults.append(f"clear against a failure gives {outcomes}")
    outcomes = [ring_outcome(100, access, write=False) for access in (101, 102)]
    if outcomes != ["before", "after"]:
        faults.append(f"read against a failure gives {outcomes}")
    return faults


def selftest():
    faults = table_faults(SNOOP_TABLE) + scenario_faults(SNOOP_TABLE)

    # bad inputs must be seen
    broken = {code: dict(rows) for code, rows in SNOOP_TABLE.items()}
    broken[READ_SHARED]["UD"] = (0x19, "SC")
    if not table_faults(broken) and not scenario_faults(broken):
        faults.append("a table that drops dirty data passed the checks")
    bad_case = ROOT / "build" / "model" / "bad_case.txt"
    bad_case.parent.mkdir(parents=True, exist_ok=True)
    bad_case.write_text("case bad\nrresp a 0\nstore a 80000040 1\nsnoop a 80000040 1 19\n")
    if not check_case_file(bad_case):
        faults.append("a case that expects 19 from a dirty line passed the case check")

    # the bench's table and the case files
    if not TABLE_FILE.exists():
        faults.append(f"{TABLE_FILE.relative_to(ROOT)} is missing")
    elif TABLE_FILE.read_text().split() != table_lines():
        faults.append(f"{TABLE_FILE.relative_to(ROOT)} differs from the model's snoop table")
    for path in case_files():
        faults.extend(check_case_file(path))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Transaction model of the Madikeri-L1C cache pair")
    parser.add_argument("--selftest", action="store_true", help="check the model's tables, the bench table and the cases")
    parser.add_argument("--write-table", action="store_true", help="write the bench's table of allowed snoop responses")
    parser.add_argument("--check", nargs="*", metavar="CASE_FILE", help="check directed case files against the model")
    parser.add_argument("--table", action="store_true", help="print the snoop response table")
    options = parser.parse_args()

    if options.write_table:
        TABLE_FILE.write_text("\n".join(table_lines()) + "\n")
        print(f"wrote {TABLE_FILE.relative_to(ROOT)}")
    if options.table:
        for code in LINE_SNOOPS:
            row = [f"{snoop_response(code, state)[0]:02x},{snoop_response(code, state)[1]}"
                   for state in STATES + (WRITE_BACK_ENTRY,)]
            print(f"{code:04b}  " + "  ".join(row))
    if options.check is not None:
        problems = []
        for path in options.check or case_files():
            problems.extend(check_case_file(path))
        for problem in problems:
            print(problem)
        if problems:
            sys.exit(1)
        print("cases agree with the model")
    if options.selftest:
        faults = selftest()
        for fault in faults:
            print("FAIL", fault)
        if faults:
            sys.exit(1)
        print("model self-test passed")


if __name__ == "__main__":
    main()
