import argparse
import os
import random
import sys
import time
from collections import deque
from multiprocessing import Pool

from txf_model import (EXCLUSIVE, FOLDS, INVALID, PENDING, SET_FOLD, SETS, SHARED,
                       SNP_CUR, SNP_DATA, SNP_INV, WAYS, Descriptor, expected_lines,
                       set_index, snoop_answer)

ENTRIES = SETS * WAYS
ORDER_SLOTS = 256
RETRY_DEPTH = 4
PARK_DEPTH = 16
PARK_SLOTS = PARK_DEPTH + 1
DESC_DEPTH = 16
DESC_IN_FLIGHT = 64
MAX_USES = 3
LINE_INTERVAL = 2
HOST_LATENCY = 400
SNOOP_INPUT_DEPTH = 2

# RdShared leaves the T2 result through the D2H Req output register, and GO
# and data pass the H2D input registers, so each adds one cycle to the host's
# 400 between the pins.
RESPONSE_DELAY = 1 + HOST_LATENCY + 1

RING_BASE = 0x1_2340_0000
SNOOP_BASE = 0x7_0000_0000

# xor2 gates and adder width of each fold
FOLD_COST = {
    "none": (0, 0),
    "xor": (6, 0),
    "xor_rotate3": (6, 0),
    "xor_reverse": (6, 0),
    "xor_page_high": (3, 0),
    "xor_page_twice": (6, 0),
    "xor_twice_rotate3": (9, 0),
    "add": (0, 6),
    "add_rotate3": (0, 6),
    "add_page_high": (0, 3),
    "add_spread": (0, 6),
}

FOLD_FORMULAS = {
    "none": "a[11:6]",
    "xor": "a[11:6] ^ a[17:12]",
    "xor_rotate3": "a[11:6] ^ {a[14:12], a[17:15]}",
    "xor_reverse": "a[11:6] ^ {a[12], a[13], a[14], a[15], a[16], a[17]}",
    "xor_page_high": "a[11:6] ^ {a[14:12], 3'b000}",
    "xor_page_twice": "a[11:6] ^ {a[14:12], a[14:12]}",
    "xor_twice_rotate3": "a[11:6] ^ {a[14:12], a[14:12] ^ a[17:15]}",
    "add": "a[11:6] + a[17:12]",
    "add_rotate3": "a[11:6] + {a[14:12], a[17:15]}",
    "add_page_high": "a[11:6] + {a[14:12], 3'b000}",
    "add_spread": "a[11:6] + {a[12], a[14:12], a[16:15]}",
}

# fold and set flip of ways 0 to 3
ARRANGEMENTS = {
    "skewed_xor": (("xor_page_twice", 0), ("xor_reverse", 0), ("xor_rotate3", 0),
                   ("xor_twice_rotate3", 0)),
    "skewed_mixed": (("xor_page_twice", 0), ("add_spread", 0), ("xor_reverse", 0),
                     ("add_rotate3", 0)),
    "pair_flip": (("xor_page_twice", 0), ("xor_page_twice", 0), ("xor_page_twice", 32),
                  ("xor_page_twice", 32)),
    "pair_skewed": (("xor_page_twice", 0), ("xor_page_twice", 0), ("xor_reverse", 0),
                    ("xor_reverse", 0)),
}

LOADS = ("paced", "catch_up", "saturated")

# retry depth, CAM depth and CAM pick of the overflow alternatives, plan first
PLAN_OVERFLOW = (RETRY_DEPTH, 0, "lowest")
OVERFLOW_CHOICES = ([PLAN_OVERFLOW]
                    + [(depth, 0, "lowest") for depth in (8, 16, 32)]
                    + [(RETRY_DEPTH, depth, pick) for pick in ("lowest", "candidate")
                       for depth in (8, 16, 32, 48, 64)])


# address layouts
def transmit_ring(seed=7, buffers=512, length=None):
    lengths = random.Random(seed)
    index = 0
    while True:
        address = RING_BASE + (index % buffers) * 2048
        yield Descriptor(address, length or lengths.randint(64, 1518), index & 0xFFFF)
        index += 1


def packed_ring(packets=4096):
    index = 0
    while True:
        yield Descriptor(RING_BASE + (index % packets) * 1500, 1500, index & 0xFFFF)
        index += 1


def page_buffers(buffers=512):
    index = 0
    while True:
        yield Descriptor(RING_BASE + (index % buffers) * 4096, 1500, index & 0xFFFF)
        index += 1


LAYOUTS = {
    "ring_2k": ("2 KiB ring, 64 to 1,518 B", transmit_ring),
    "packed_1500": ("1,500 B packed", packed_ring),
    "page_4k_1500": ("1,500 B in 4 KiB", page_buffers),
}

FIXED_RING = ("2 KiB ring, 1,500 B", lambda: transmit_ring(length=1500))


def crowded_windows(fold, layout, window=205, lines=20000):
    # share of windows of consecutive distinct lines in which a set holds
    # more than four of them
    stream = line_source(LAYOUTS[layout][1]())
    sets = []
    previous = None
    while len(sets) < lines:
        line = next(stream)[0]
        if line != previous:
            sets.append(set_index(line << 6, fold))
        previous = line

    counts = [0] * SETS
    over = 0
    crowded = 0
    for index, set_number in enumerate(sets):
        counts[set_number] += 1
        if counts[set_number] == WAYS + 1:
            over += 1
        if index >= window:
            leaving = sets[index - window]
            if counts[leaving] == WAYS + 1:
                over -= 1
            counts[leaving] -= 1
            crowded += over > 0
    return crowded / (len(sets) - window)


def line_source(descriptors):
    for descriptor in descriptors:
        for beat in expected_lines(descriptor):
            yield beat.line_address, beat.start, beat.end


# the entries a line may take, one per way, from the set of each way's own fold
def way_entries(line, way_folds):
    entries = []
    for way, (fold, flip) in enumerate(way_folds):
        entries.append((way << 6) | set_index(line << 6, fold) ^ flip)
    return tuple(entries)


class Lookup:
    __slots__ = ("kind", "line", "set", "entries", "tag", "seq", "snoop", "decision", "entry",
                 "generation", "new_state", "wake", "in_flight", "origin")

    def __init__(self, kind, line, way_folds):
        self.kind = kind
        self.line = line
        self.entries = way_entries(line, way_folds)
        self.set = self.entries[0] & 63
        self.tag = line >> 6
        self.seq = None
        self.snoop = None
        self.decision = None
        self.entry = None
        self.generation = None
        self.new_state = None
        self.wake = True
        self.in_flight = False
        self.origin = self


class Snoop:
    __slots__ = ("opcode", "line", "made", "accepted", "reserved", "parked", "entry", "wake",
                 "waited")

    def __init__(self, opcode, line, made):
        self.opcode = opcode
        self.line = line
        self.made = made
        self.accepted = None
        self.reserved = False
        self.parked = False
        self.entry = None
        self.wake = False
        self.waited = False


class TrackerModel:
    def __init__(self, fold, descriptors, snoop_period=0, snoop_seed=11, newest_share=0.5,
                 load="paced", retry_depth=RETRY_DEPTH, cam_depth=0, cam_pick="lowest"):
        self.way_folds = ARRANGEMENTS.get(fold, ((fold, 0),) * WAYS)
        self.load = load
        self.retry_depth = retry_depth
        self.source = line_source(descriptors)
        self.snoop_period = snoop_period
        self.snoop_random = random.Random(snoop_seed)
        self.newest_share = newest_share

        # entry status
        self.valid = [False] * ENTRIES
        self.tag = [0] * ENTRIES
        self.line = [0] * ENTRIES
        self.state = [INVALID] * ENTRIES
        self.uses = [0] * ENTRIES
        self.go_time = [None] * ENTRIES
        self.data_time = [None] * ENTRIES
        self.generation = [0] * ENTRIES
        self.entries_valid = 0

        # displaced lines, by line address
        self.cam_depth = cam_depth
        self.cam_pick = cam_pick
        self.cam = {}
        self.displaced = [False] * ENTRIES
        self.candidate = None

        # splitter and descriptor queue
        self.backlog = deque()
        self.backlog_packets = 0
        self.next_line = next(self.source)
        self.next_due = 0
        self.issue_seq = 0
        self.packets_open = 0

        # order slots, indexed by sequence number
        self.slot_entry = {}
        self.slot_line = {}
        self.slot_filled = {}
        self.slot_last = {}
        self.release_seq = 0

        self.retry = []
        self.responses = deque()
        self.go_queue = deque()
        self.data_queue = deque()

        # snoops
        self.host_snoops = deque()
        self.snoop_input = deque()
        self.park = []
        self.park_reserved = 0
        self.recirculation = None
        self.recirculation_in_flight = False
        self.snoops_taken = 0
        self.snoop_room = True
        self.last_requested = None
        self.open_snoops = set()

        self.stage0 = None
        self.stage1 = None
        self.stage2 = None
        self.way_writes = set()

        self.clear_stats()

    def clear_stats(self):
        self.stats = dict(released=0, peak_entries=0, peak_retry=0, peak_park=0,
                          ready_low=0, snoop_latency=0, snoops_answered=0,
                          snoops_parked=0, go_blocked=0, splitter_stalls=0,
                          source_stalls=0, rd_shared=0, room_low=0, port_wait=0, set_full=0,
                          retry_full=0, slots_full=0, packets_full=0, entries_sum=0,
                          lag=0, displaced=0, cam_full=0, peak_cam=0)

    # lookup of one line, with every earlier lookup's result already applied
    def find(self, lookup):
        for entry in lookup.entries:
            if self.valid[entry] and not self.displaced[entry] and self.tag[entry] == lookup.tag:
                return entry
        return self.cam.get(lookup.line)

    def free_way(self, lookup, reserved):
        for step in range(WAYS):
            entry = lookup.entries[(lookup.set + step) & 3]
            if not self.valid[entry] and entry not in reserved:
                return entry
        return None

    def lowest_free(self, reserved):
        entry = -1
        while True:
            try:
                entry = self.valid.index(False, entry + 1)
            except ValueError:
                return None
            if entry not in reserved:
                return entry

    def displace_entry(self, reserved):
        if self.cam_pick == "lowest":
            return self.lowest_free(reserved)
        entry = self.candidate
        if entry is not None and self.valid[entry]:
            raise AssertionError(f"candidate entry {entry} taken before its use")
        return entry

    # the entry that the read now in T2 takes, a way of its own set or the
    # candidate, is still free in the status table and is left out
    def load_candidate(self):
        left_out = {entry for waiting in self.retry for entry in waiting.entries}
        taking = self.stage2
        if (taking is not None and taking.snoop is None
                and taking.decision in ("allocate", "displace")):
            left_out.add(taking.entry)
        candidate = self.lowest_free(left_out)

        # a read that found no candidate is looked up again once one appears
        if candidate is not None and self.candidate is None:
            for waiting in self.retry:
                waiting.wake = True
        self.candidate = candidate

    def visible_state(self, entry, t):
        if self.go_queue and self.go_queue[0][0] <= t and self.go_queue[0][1] == entry:
            return self.go_queue[0][2]
        return self.state[entry]

    # A new read may neither take nor share an entry that a waiting line could
    # take, because a later slot holding it would never let the older line in.
    # With one fold for all ways this is the whole set.
    def reserved_entries(self, lookup):
        if lookup.kind != "read":
            return frozenset()
        return {entry for waiting in self.retry for entry in waiting.entries}

    def retry_insert(self, lookup):
        lookup.wake = False
        lookup.in_flight = False
        if len(self.retry) == self.retry_depth:
            raise AssertionError("retry buffer overflow")
        position = len(self.retry)
        while position > 0 and self.retry[position - 1].seq > lookup.seq:
            position -= 1
        self.retry.insert(position, lookup)
        if position == 0:
            lookup.wake = True

    def wake_set(self, entry):
        for waiting in self.retry:
            if entry in waiting.entries:
                waiting.wake = True

    # T1: compare and decide
    def decide_read(self, lookup, t):
        reserved = self.reserved_entries(lookup)
        entry = self.find(lookup)
        if entry is not None:
            if (entry in reserved or self.visible_state(entry, t) == INVALID
                    or self.uses[entry] == MAX_USES):
                lookup.decision = "wait"
            else:
                lookup.decision = "share"
                lookup.entry = entry
                lookup.generation = self.generation[entry]
        elif reserved and any(waiting.line == lookup.line for waiting in self.retry):
            lookup.decision = "wait"
        else:
            entry = self.free_way(lookup, reserved)
            lookup.decision = "allocate"
            set_full = entry is None and self.free_way(lookup, ()) is None
            if set_full and lookup.kind == "read":
                self.stats["set_full"] += 1

            # a read behind a waiting line of its own set is never displaced
            if set_full and self.cam_depth and not reserved.intersection(lookup.entries):
                if len(self.cam) < self.cam_depth:
                    entry = self.displace_entry(reserved)
                    lookup.decision = "displace"
                else:
                    self.stats["cam_full"] += 1

            if entry is None:
                lookup.decision = "wait"
            else:
                lookup.entry = entry

        if lookup.decision == "wait":
            if lookup.kind == "retry":
                lookup.origin.in_flight = False
                lookup.origin.wake = False
            else:
                lookup.decision = "retry"
                self.retry_insert(lookup)

    def decide_snoop(self, lookup, t):
        snoop = lookup.snoop
        entry = self.find(lookup)
        state = None if entry is None else self.visible_state(entry, t)
        answer = snoop_answer(state, snoop.opcode)
        lookup.entry = entry

        if lookup.kind == "recirculation":
            self.recirculation = None
            self.recirculation_in_flight = False

        if not answer.parked:
            if snoop.reserved:
                snoop.reserved = False
                self.park_reserved -= 1
            lookup.decision = "answer"
            if state in (SHARED, EXCLUSIVE) and answer.state != state:
                lookup.decision = "downgrade"
                lookup.new_state = answer.state
            return

        lookup.decision = "park"
        if snoop.parked or snoop.reserved:
            return
        snoop.waited = True
        if len(self.park) + self.park_reserved < PARK_DEPTH:
            self.park_reserved += 1
            snoop.reserved = True
            return
        if self.recirculation is None:
            lookup.decision = "recirculate"
            self.recirculation = snoop
            return

        # the entry kept for the register's snoop goes to whichever snoop
        # settles first, and the register's snoop waits for the next one.
        # admission leaves no other case.
        held = self.recirculation
        if not held.reserved:
            raise AssertionError("snoop taken without a place in the park or the register")
        held.reserved = False
        snoop.reserved = True

    # T2: act on the result
    def act_read(self, lookup, t):
        if lookup.decision == "retry" or lookup.decision == "wait":
            return

        if lookup.decision == "share":
            entry = lookup.entry
            if not self.valid[entry] or self.generation[entry] != lookup.generation:
                if lookup.kind == "retry":
                    lookup.origin.in_flight = False
                    lookup.origin.wake = True
                else:
                    self.retry_insert(lookup)
                return
            self.uses[entry] += 1
        else:
            entry = lookup.entry
            self.valid[entry] = True
            self.tag[entry] = lookup.tag
            self.line[entry] = lookup.line
            self.state[entry] = PENDING
            self.uses[entry] = 1
            self.go_time[entry] = None
            self.data_time[entry] = None
            self.entries_valid += 1
            self.way_writes.add(entry >> 6)
            if lookup.decision == "displace":
                self.displaced[entry] = True
                self.cam[lookup.line] = entry
                self.stats["displaced"] += 1
                self.stats["peak_cam"] = max(self.stats["peak_cam"], len(self.cam))
            self.responses.append((t + RESPONSE_DELAY, entry))
            self.last_requested = lookup.line
            self.stats["rd_shared"] += 1

        if lookup.kind == "retry":
            self.retry.remove(lookup.origin)
            if self.retry:
                self.retry[0].wake = True

        # order write lands next cycle, the filled bit one cycle later
        self.slot_entry[lookup.seq] = entry
        self.slot_filled[lookup.seq] = t + 2

    def act_snoop(self, lookup, t):
        snoop = lookup.snoop
        decision = lookup.decision

        if decision == "park":
            if not snoop.parked:
                snoop.parked = True
                snoop.reserved = False
                self.park_reserved -= 1
                self.park.append(snoop)
                self.stats["snoops_parked"] += 1
            snoop.entry = lookup.entry
            snoop.wake = self.go_time[lookup.entry] is not None
            return

        if decision == "recirculate":
            return

        if decision == "downgrade":
            entry = lookup.entry
            self.state[entry] = lookup.new_state
            self.way_writes.add(entry >> 6)
            if self.go_queue and self.go_queue[0][0] <= t and self.go_queue[0][1] == entry:
                arrival, held_entry, _ = self.go_queue[0]
                self.go_queue[0] = (arrival, held_entry, lookup.new_state)

        if snoop.parked:
            self.park.remove(snoop)
            self.keep_park_entry()
        if not snoop.waited:
            self.stats["snoop_latency"] = max(self.stats["snoop_latency"], t + 1 - snoop.accepted)
        self.stats["snoops_answered"] += 1
        self.snoops_taken -= 1
        self.open_snoops.discard(snoop)

    # a freed park entry is kept for the snoop in the recirculation register
    def keep_park_entry(self):
        snoop = self.recirculation
        if snoop is not None and not snoop.reserved:
            snoop.reserved = True
            self.park_reserved += 1

    # one line a cycle, in slot order
    def release(self, t, data_bank):
        seq = self.release_seq
        if seq >= self.issue_seq or self.slot_filled.get(seq, t + 1) > t:
            return False

        entry = self.slot_entry[seq]
        go_time = self.go_time[entry]
        data_time = self.data_time[entry]
        if go_time is None or go_time >= t or data_time is None or data_time >= t:
            return False
        if data_bank == (entry & 3):
            return False

        # the released line must be the one the descriptor stream asked for
        if self.line[entry] != self.slot_line.pop(seq):
            raise AssertionError(f"slot {seq} released entry {entry} holding another line")
        del self.slot_entry[seq]
        del self.slot_filled[seq]
        if self.slot_last.pop(seq):
            self.packets_open -= 1
        self.release_seq += 1
        self.uses[entry] -= 1
        if self.uses[entry] == 0:
            self.valid[entry] = False
            self.go_time[entry] = None
            self.data_time[entry] = None
            self.generation[entry] += 1
            self.entries_valid -= 1

            # a freed cam slot wakes the waiting lines
            if self.displaced[entry]:
                self.displaced[entry] = False
                del self.cam[self.line[entry]]
                for waiting in self.retry:
                    waiting.wake = True
        self.wake_set(entry)
        return True

    # T0 arbitration: replay, recirculation, new snoop, retry, new read
    def arbitrate(self, t):
        for snoop in self.park:
            if snoop.wake:
                snoop.wake = False
                return self.snoop_lookup("replay", snoop)

        if (self.recirculation is not None and not self.recirculation_in_flight
                and self.recirculation.reserved):
            self.recirculation_in_flight = True
            return self.snoop_lookup("recirculation", self.recirculation)

        if self.snoop_input and self.snoop_input[0].accepted < t:
            return self.snoop_lookup("snoop", self.snoop_input.popleft())

        if self.retry and self.retry[0].wake and not self.retry[0].in_flight:
            head = self.retry[0]
            head.in_flight = True
            lookup = Lookup("retry", head.line, self.way_folds)
            lookup.seq = head.seq
            lookup.origin = head
            return lookup

        return self.new_read(t)

    def snoop_lookup(self, kind, snoop):
        lookup = Lookup(kind, snoop.line, self.way_folds)
        lookup.snoop = snoop
        return lookup

    def new_read(self, t):
        if not self.backlog:
            return None

        # a read still to act on a share can fall back to the retry buffer
        share_pending = (self.stage1 is not None and self.stage1.kind == "read"
                         and self.stage1.decision == "share")
        line, start, end = self.backlog[0]
        slots_full = self.issue_seq - self.release_seq >= ORDER_SLOTS
        retry_full = len(self.retry) + share_pending >= self.retry_depth
        packets_full = start and self.packets_open >= DESC_IN_FLIGHT
        if slots_full or retry_full or packets_full:
            self.stats["splitter_stalls"] += 1
            self.stats["slots_full"] += slots_full
            self.stats["retry_full"] += retry_full
            self.stats["packets_full"] += packets_full
            return None

        self.backlog.popleft()
        if start:
            self.packets_open += 1
        if end:
            self.backlog_packets -= 1

        lookup = Lookup("read", line, self.way_folds)
        lookup.seq = self.issue_seq
        self.slot_last[self.issue_seq] = end
        self.slot_line[self.issue_seq] = line
        self.issue_seq += 1
        return lookup

    # GO holding register, one state write a cycle
    def write_go(self, t, read_entries):
        if not self.go_queue or self.go_queue[0][0] > t:
            return
        _, entry, granted = self.go_queue[0]
        if entry in read_entries or (entry >> 6) in self.way_writes:
            self.stats["go_blocked"] += 1
            return
        self.go_queue.popleft()
        self.state[entry] = granted
        self.go_time[entry] = t
        for snoop in self.park:
            if snoop.entry == entry:
                snoop.wake = True

    def offer_line(self, t):
        if self.load != "paced":
            self.offer_descriptor(t)
            return

        if self.next_due > t:
            return
        line, start, end = self.next_line
        if start and self.backlog_packets >= DESC_DEPTH:
            self.stats["source_stalls"] += 1
            return
        self.backlog.append(self.next_line)
        if start:
            self.backlog_packets += 1
        self.next_line = next(self.source)
        self.next_due = t + LINE_INTERVAL

    # a whole descriptor a cycle, on its schedule or whenever the queue has room
    def offer_descriptor(self, t):
        if self.load == "catch_up" and self.next_due > t:
            return
        if self.backlog_packets >= DESC_DEPTH:
            self.stats["source_stalls"] += 1
            return

        lines = 0
        while True:
            self.backlog.append(self.next_line)
            lines += 1
            end = self.next_line[2]
            self.next_line = next(self.source)
            if end:
                break
        self.backlog_packets += 1
        self.next_due += LINE_INTERVAL * lines

    def offer_snoop(self, t):
        if self.snoop_period and t % self.snoop_period == 0:
            snoop = self.make_snoop(t)
            self.host_snoops.append(snoop)
            self.open_snoops.add(snoop)

        ready = len(self.snoop_input) < SNOOP_INPUT_DEPTH and self.snoop_room
        if not ready:
            if self.snoop_period:
                self.stats["ready_low"] += 1
                self.stats["room_low"] += not self.snoop_room
            return
        if self.host_snoops:
            snoop = self.host_snoops.popleft()
            snoop.accepted = t
            self.snoop_input.append(snoop)
            self.snoops_taken += 1
            self.stats["port_wait"] = max(self.stats["port_wait"], t - snoop.made)

    def make_snoop(self, t):
        chance = self.snoop_random
        opcode = chance.choice((SNP_DATA, SNP_INV, SNP_CUR))
        if chance.random() < 0.5:
            if chance.random() < self.newest_share and self.last_requested is not None:
                return Snoop(opcode, self.last_requested, t)
            held = [entry for entry in range(ENTRIES) if self.valid[entry]]
            if held:
                return Snoop(opcode, self.line[chance.choice(held)], t)
        return Snoop(opcode, (SNOOP_BASE >> 6) + chance.randrange(1 << 20), t)

    def cycle(self, t):
        self.way_writes.clear()

        # admission count, registered as in the park
        self.snoop_room = self.snoops_taken < PARK_SLOTS

        # responses reach the input registers
        while self.responses and self.responses[0][0] <= t:
            arrival, entry = self.responses.popleft()
            self.go_queue.append((arrival, entry, SHARED))
            self.data_queue.append(entry)

        # T2 then T1, so that T1 sees the T2 result as the bypass gives it
        lookup = self.stage2
        if lookup is not None:
            if lookup.snoop is not None:
                self.act_snoop(lookup, t)
            else:
                self.act_read(lookup, t)
        lookup = self.stage1
        if lookup is not None:
            if lookup.snoop is not None:
                self.decide_snoop(lookup, t)
            else:
                self.decide_read(lookup, t)

        # data write, which wins its bank over the release read
        data_bank = None
        if self.data_queue:
            entry = self.data_queue.popleft()
            self.data_time[entry] = t
            data_bank = entry & 3

        if self.release(t, data_bank):
            self.stats["released"] += 1

        self.stage0 = self.arbitrate(t)
        read_entries = () if self.stage0 is None else self.stage0.entries
        self.write_go(t, read_entries)

        self.offer_line(t)
        self.offer_snoop(t)

        self.stats["peak_entries"] = max(self.stats["peak_entries"], self.entries_valid)
        self.stats["entries_sum"] += self.entries_valid
        self.stats["peak_park"] = max(self.stats["peak_park"], len(self.park))
        self.stats["peak_retry"] = max(self.stats["peak_retry"], len(self.retry))
        self.stage2 = self.stage1
        self.stage1 = self.stage0
        if self.cam_pick == "candidate":
            self.load_candidate()

    def run(self, cycles, warmup):
        for t in range(warmup):
            self.cycle(t)
        self.clear_stats()
        for t in range(warmup, warmup + cycles):
            self.cycle(t)

        # a snoop left unanswered this long has lost its wake-up
        oldest = min((snoop.made for snoop in self.open_snoops), default=warmup + cycles)
        if warmup + cycles - oldest > 4 * HOST_LATENCY:
            raise AssertionError(f"snoop made in cycle {oldest} was never answered")
        self.stats["rate"] = self.stats["released"] * 1000 / cycles
        self.stats["mean_entries"] = self.stats["entries_sum"] / cycles
        self.stats["lag"] = max(0, warmup + cycles - self.next_due) // LINE_INTERVAL
        return self.stats


def measure(job):
    fold, layout, load, cycles, warmup, snoop_period, newest_share, overflow = job
    if load == "windows":
        return job, crowded_windows(fold, layout)
    if layout == "ring_2k_fixed":
        descriptors = FIXED_RING[1]()
    else:
        descriptors = LAYOUTS[layout][1]()
    retry_depth, cam_depth, cam_pick = overflow
    model = TrackerModel(fold, descriptors, snoop_period, newest_share=newest_share, load=load,
                         retry_depth=retry_depth, cam_depth=cam_depth, cam_pick=cam_pick)
    return job, model.run(cycles, warmup)


def run_jobs(jobs, processes):
    started = time.time()
    with Pool(max(1, min(processes, 4))) as pool:
        results = dict(pool.map(measure, jobs, chunksize=1))
    return results, time.time() - started


def write_report(text, output):
    report = "\n".join(text) + "\n"
    sys.stdout.write(report)
    if output:
        os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
        with open(output, "w") as table:
            table.write(report)


def overflow_name(overflow):
    retry_depth, cam_depth, cam_pick = overflow
    if not cam_depth:
        return f"retry {retry_depth}"
    return f"cam {cam_depth} {cam_pick}"


def overflow_study(options):
    layouts = list(LAYOUTS)
    load = "catch_up"
    period = 16
    mix = 0.5

    def job(overflow, layout, snoop_period=0):
        return (SET_FOLD, layout, load, options.cycles, options.warmup, snoop_period,
                mix if snoop_period else 0.0, overflow)

    jobs = [job(overflow, "ring_2k", period) for overflow in OVERFLOW_CHOICES]
    jobs += [job(overflow, layout) for overflow in OVERFLOW_CHOICES for layout in layouts]
    results, elapsed = run_jobs(jobs, options.jobs)

    text = []
    text.append("tracker cycle model (not the RTL), overflow alternatives")
    text.append(f"fold {SET_FOLD}, load {load}, host latency {HOST_LATENCY} cycles, "
                f"{options.cycles} cycles measured after {options.warmup}")
    text.append(f"snoops: one every {period} cycles on the 2 KiB ring, half of them to held "
                f"lines, {mix:.0%} of those to the newest RdShared line")
    text.append("")
    text.append("lines released per 1000 cycles, peak entries in parentheses")
    text.append("")
    columns = "".join(f" {LAYOUTS[layout][0]:>26}" for layout in layouts)
    text.append(f"{'alternative':20}" + columns + f" {'ring, snoops':>20}")
    for overflow in OVERFLOW_CHOICES:
        row = f"{overflow_name(overflow):20}"
        for layout in layouts:
            stats = results[job(overflow, layout)]
            row += f" {stats['rate']:20.1f} ({stats['peak_entries']:3d})"
        stats = results[job(overflow, "ring_2k", period)]
        row += f" {stats['rate']:14.1f} ({stats['peak_entries']:3d})"
        text.append(row)

    text.append("")
    text.append("2 KiB ring limits, without snoops")
    text.append("")
    text.append(f"{'alternative':20} {'rate':>6} {'entries':>7} {'set full':>8} {'displaced':>9} "
                f"{'cam peak':>8} {'cam full':>8} {'retry full':>10} {'lag':>6}")
    for overflow in OVERFLOW_CHOICES:
        stats = results[job(overflow, "ring_2k")]
        per_kcycle = 1000 / options.cycles
        text.append(f"{overflow_name(overflow):20} {stats['rate']:6.1f} "
                    f"{stats['mean_entries']:7.1f} {stats['set_full'] * per_kcycle:8.1f} "
                    f"{stats['displaced'] * per_kcycle:9.1f} {stats['peak_cam']:8d} "
                    f"{stats['cam_full'] * per_kcycle:8.1f} "
                    f"{100 * stats['retry_full'] / options.cycles:9.1f}% {stats['lag']:6d}")
    text.append("")
    text.append("entries: mean entries in use")
    text.append("set full, displaced, cam full: new reads per 1000 cycles")
    text.append("cam full: the set was full and every CAM slot taken")
    text.append("retry full: cycles with the splitter held by a full retry buffer")
    text.append("lag: lines the packet engine is behind its schedule at the end")

    text.append("")
    reaching = [overflow for overflow in OVERFLOW_CHOICES
                if min(results[job(overflow, layout)]["rate"] for layout in layouts) >= 499.5
                and results[job(overflow, "ring_2k", period)]["rate"] >= 449.5]
    text.append("at 500 on every layout and 450 with snoops: "
                + (", ".join(overflow_name(overflow) for overflow in reaching) or "none"))
    text.append("")
    text.append(f"run time {elapsed:.1f} s")
    write_report(text, options.output)


def choose(rates):
    # within 1% of the best lowest rate, the cheapest fold wins, an adder
    # counting as more than any xor
    best = max(min(values) for values in rates.values())
    close = [fold for fold, values in rates.items() if min(values) >= best - 5.0]
    return min(close, key=lambda fold: (FOLD_COST[fold][1], FOLD_COST[fold][0],
                                        -min(rates[fold])))


def logic(fold):
    xors, adder = FOLD_COST[fold]
    if adder:
        return f"{adder}-bit add"
    return f"{xors} xor2"


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--output")
    parser.add_argument("--overflow", action="store_true")
    options = parser.parse_args(argv)
    if options.cycles < 20000:
        parser.error("measure at least 20000 cycles")
    if options.overflow:
        overflow_study(options)
        return

    folds = list(FOLDS)
    arrangements = list(ARRANGEMENTS)
    layouts = list(LAYOUTS)
    chosen_load = "catch_up"
    snoop_mixes = (0.5, 1.0)

    def job(fold, layout, load, period=0, mix=0.0):
        if load == "windows":
            return (fold, layout, load, 0, 0, 0, 0.0, PLAN_OVERFLOW)
        return (fold, layout, load, options.cycles, options.warmup, period, mix, PLAN_OVERFLOW)

    jobs = [job(fold, layout, load) for load in LOADS for fold in folds + arrangements
            for layout in layouts]
    jobs += [job(fold, "ring_2k_fixed", load) for load in LOADS
             for fold in ("xor", "xor_rotate3", SET_FOLD)]
    jobs += [job(SET_FOLD, layout, chosen_load, 16, mix) for mix in snoop_mixes
             for layout in layouts]
    jobs += [job(fold, layout, "windows") for fold in folds for layout in layouts]

    # longest runs first to keep the pool busy to the end
    jobs.sort(key=lambda item: item[2] == "windows")
    results, elapsed = run_jobs(jobs, options.jobs)

    def result(*key, **snoops):
        return results[job(*key, **snoops)]

    text = []
    text.append("tracker cycle model (not the RTL)")
    text.append(f"host latency {HOST_LATENCY} cycles, {options.cycles} cycles measured "
                f"after {options.warmup}")
    text.append("")
    text.append(f"paced      one line every {LINE_INTERVAL} cycles, time lost while the "
                f"descriptor queue is full")
    text.append(f"catch_up   descriptors due at one line every {LINE_INTERVAL} cycles, "
                f"a late one posted when the queue has room")
    text.append("saturated  a descriptor posted whenever the queue has room")

    columns = "".join(f" {LAYOUTS[layout][0]:>26}" for layout in layouts)
    header = f"{'fold':18} {'logic':>9}" + columns
    rates = {}
    for load in LOADS:
        text.append("")
        text.append(f"load {load}, lines released per 1000 cycles, peak entries in parentheses")
        text.append("")
        text.append(header)
        for fold in folds:
            row = f"{fold:18} {logic(fold):>9}"
            values = []
            for layout in layouts:
                stats = result(fold, layout, load)
                values.append(stats["rate"])
                row += f" {stats['rate']:20.1f} ({stats['peak_entries']:3d})"
            if load == chosen_load:
                rates[fold] = values
            text.append(row)

    limits_header = (f"{'':18} {'load':>10} {'rate':>6} {'entries':>7} {'set full':>8} "
                     f"{'retry full':>10} {'lag':>6}")
    text.append("")
    text.append("2 KiB ring limits")
    text.append("")
    text.append(limits_header)
    for fold in folds + arrangements:
        for load in LOADS:
            stats = result(fold, "ring_2k", load)
            lag = f"{stats['lag']:6d}" if load == "catch_up" else f"{'':6}"
            text.append(f"{fold:18} {load:>10} {stats['rate']:6.1f} {stats['mean_entries']:7.1f} "
                        f"{stats['set_full'] * 1000 / options.cycles:8.1f} "
                        f"{100 * stats['retry_full'] / options.cycles:9.1f}% {lag}")
    text.append("")
    text.append("entries: mean entries in use")
    text.append("set full: new reads per 1000 cycles that found every way they can take in use")
    text.append("retry full: cycles with the splitter held by a full retry buffer")
    text.append("lag: lines the packet engine is behind its schedule at the end")

    text.append("")
    text.append("way arrangements, lines released per 1000 cycles, peak entries in parentheses")
    text.append("")
    text.append(f"{'arrangement':18} {'load':>9}" + columns)
    for fold in arrangements:
        for load in LOADS:
            row = f"{fold:18} {load:>9}"
            for layout in layouts:
                stats = result(fold, layout, load)
                row += f" {stats['rate']:20.1f} ({stats['peak_entries']:3d})"
            text.append(row)
    text.append("")
    for fold in arrangements:
        ways = ", ".join(name + (f" ^ {flip}" if flip else "") for name, flip in ARRANGEMENTS[fold])
        text.append(f"{fold:18} ways 0 to 3: {ways}")

    text.append("")
    text.append(f"{FIXED_RING[0]}, lines released per 1000 cycles")
    text.append("")
    text.append(f"{'fold':18}" + "".join(f" {load:>10}" for load in LOADS))
    for fold in ("xor", "xor_rotate3", SET_FOLD):
        text.append(f"{fold:18}" + "".join(f" {result(fold, 'ring_2k_fixed', load)['rate']:10.1f}"
                                           for load in LOADS))

    text.append("")
    text.append("windows of 205 consecutive lines with a set holding more than four (%)")
    text.append("")
    text.append(header)
    for fold in folds:
        row = f"{fold:18} {logic(fold):>9}"
        for layout in layouts:
            row += f" {100 * result(fold, layout, 'windows'):26.1f}"
        text.append(row)

    text.append("")
    for fold in folds:
        text.append(f"{fold:18} set = {FOLD_FORMULAS[fold]}")

    text.append("")
    reaching = [fold for fold in folds + arrangements
                if min(result(fold, layout, chosen_load)["rate"] for layout in layouts) >= 499.5]
    if reaching:
        text.append(f"at 500 on every layout, load {chosen_load}: " + ", ".join(reaching))
    else:
        text.append(f"no fold or arrangement reaches 500 on every layout, load {chosen_load}")
    text.append(f"best lowest rate, cheapest within 1%: {choose(rates)}")
    text.append(f"specified fold (txf_model.SET_FOLD): {SET_FOLD}")

    for mix in snoop_mixes:
        text.append("")
        text.append(f"fold {SET_FOLD}, load {chosen_load}, one snoop every 16 cycles, half of them "
                    f"to held lines, {mix:.0%} of those to the newest RdShared line")
        text.append("")
        text.append(f"{'layout':28} {'rate':>6} {'park peak':>9} {'ready low':>9} {'admission':>9} "
                    f"{'parked':>7} {'answered':>8} {'latency':>7} {'wait':>5}")
        for layout in layouts:
            stats = result(SET_FOLD, layout, chosen_load, 16, mix)
            text.append(f"{LAYOUTS[layout][0]:28} {stats['rate']:6.1f} {stats['peak_park']:9d} "
                        f"{stats['ready_low']:9d} {stats['room_low']:9d} "
                        f"{stats['snoops_parked']:7d} {stats['snoops_answered']:8d} "
                        f"{stats['snoop_latency']:7d} {stats['port_wait']:5d}")
    text.append("")
    text.append("ready low: measured cycles with h2d_req_ready low")
    text.append(f"admission: those of them with {PARK_SLOTS} snoops taken and not yet answered")
    text.append("latency: most cycles from acceptance to d2h_rsp_valid for a snoop that was not parked")
    text.append("wait: most cycles from h2d_req_valid to acceptance")
    text.append("")
    text.append(f"run time {elapsed:.1f} s")
    write_report(text, options.output)


if __name__ == "__main__":
    main(sys.argv[1:])
