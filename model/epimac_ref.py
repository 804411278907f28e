#!/usr/bin/env python3
# ============================================================================
# epimac_ref.py : reference model of the epimac transmit function
# ============================================================================

import argparse
import json
import math
import sys

# ============================================================================
# Line constants
# ============================================================================

BLOCK_NS = 0.64
CORE_PERIOD_NS = 1.0 / 1.03125
MARKER_BLOCKS = 4
RESUME_BLOCKS = 1
CONTROL_AHEAD_BLOCKS = 2
CHECK_SIZE_MAX_BLOCKS = 41
BEAT_BYTES = 16
SLOT_BEATS = 16
SEQUENCES = 256

TYPE_IDLE = 0x1E
TYPE_INIT = 0x2D
TYPE_START = 0x33
TYPE_END = 0x4B
TYPE_RESUME = 0x55
TYPE_ACK = 0x66
TYPE_CREDIT = 0x78

KIND_APERIODIC = 0
KIND_PERIODIC = 1
KIND_SPORADIC = 2
KIND_NAMES = {"aperiodic": KIND_APERIODIC, "periodic": KIND_PERIODIC,
              "sporadic": KIND_SPORADIC}

# ============================================================================
# Checks
# ============================================================================


def crc8(field56):
    crc = 0
    for i in range(56):
        bit = (field56 >> i) & 1
        feedback = ((crc >> 7) & 1) ^ bit
        crc = ((crc << 1) & 0xFF) ^ (0x07 if feedback else 0)
    return crc


def crc32_update(crc, data, bits):
    for i in range(bits):
        feedback = (crc ^ (data >> i)) & 1
        crc = (crc >> 1) ^ (0xEDB88320 if feedback else 0)
    return crc


def frame_crc(beats, sequence, express, traffic_class, last_block_only):
    fields = ((sequence & 0xFF) << 4) | ((1 if express else 0) << 3) | (traffic_class & 7)
    crc = 0xFFFFFFFF ^ fields
    for index, beat in enumerate(beats):
        if index == len(beats) - 1 and last_block_only:
            beat &= (1 << 64) - 1
        crc = crc32_update(crc, beat, 128)
    return crc ^ 0xFFFFFFFF


def control_block(block_type, fields):
    payload = (block_type & 0xFF) | ((fields & ((1 << 48) - 1)) << 8)
    return payload | (crc8(payload) << 56)


def idle_block():
    return control_block(TYPE_IDLE, 0)


def init_block(ack, waiting, own_tag, echoed_tag):
    return control_block(TYPE_INIT, (1 if ack else 0) | ((1 if waiting else 0) << 1)
                         | ((own_tag & 0xFF) << 8) | ((echoed_tag & 0xFF) << 16))


def resume_block(traffic_class):
    return control_block(TYPE_RESUME, traffic_class & 7)


def ack_block(traffic_class, nak, expected):
    return control_block(TYPE_ACK, (traffic_class & 7) | ((1 if nak else 0) << 3)
                         | ((expected & 0xFF) << 4))


def credit_block(traffic_class, total, next_sequence):
    return control_block(TYPE_CREDIT, (traffic_class & 7) | ((total & 0xFF) << 4)
                         | ((next_sequence & 0xFF) << 12))


# ============================================================================
# Frames
# ============================================================================


def frame_blocks(data, traffic_class, express, sequence):
    """Payloads of the blocks of one frame, (header, payload) pairs."""
    if not 1 <= len(data) <= SLOT_BEATS * BEAT_BYTES:
        raise ValueError("frame of %d bytes" % len(data))
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        beats.append(int.from_bytes(chunk.ljust(BEAT_BYTES, b"\0"), "little"))
    empty = len(beats) * BEAT_BYTES - len(data)
    last_block_only = empty >= 8
    crc = frame_crc(beats, sequence, express, traffic_class, last_block_only)

    start_fields = (traffic_class & 7) | ((1 if express else 0) << 3) | ((sequence & 0xFF) << 4)
    blocks = [(1, control_block(TYPE_START, start_fields))]
    for beat in beats[:-1]:
        blocks.append((2, beat & ((1 << 64) - 1)))
        blocks.append((2, beat >> 64))
    blocks.append((1, control_block(TYPE_END, crc | (empty << 32))))
    blocks.append((2, beats[-1] & ((1 << 64) - 1)))
    if not last_block_only:
        blocks.append((2, beats[-1] >> 64))
    return blocks


def frame_block_count(beats, empty=0):
    return 2 * beats + (1 if empty >= 8 else 2)


def fragments(blocks, traffic_class, beats_sent):
    """Blocks before and after a suspension once beats_sent beats have gone.
    The cut needs four beats sent and never falls between END and the last
    beat."""
    beats = (len([b for b in blocks if b[0] == 2]) + 1) // 2
    if beats_sent < 4 or beats_sent > beats - 1:
        raise ValueError("no suspension after %d of %d beats" % (beats_sent, beats))
    cut = 1 + 2 * beats_sent
    return blocks[:cut], [(1, resume_block(traffic_class))] + blocks[cut:]


# ============================================================================
# Gate lists
# ============================================================================


class Gate:
    """Admin and operational lists, swapped at the change time.

    read_ahead_ns is how long before the change time entry 0 of the new list
    is read; admin writes from then until the swap are refused.
    """

    def __init__(self, read_ahead_ns=1.0):
        self.admin = [0] * 256
        self.operational = [0] * 256
        self.admin_length = 1
        self.operational_length = 1
        self.enabled = False
        self.swap_armed = False
        self.change_time = 0
        self.read_ahead_ns = read_ahead_ns
        self.list_start = None
        self.swapped_once = False

    def write_admin(self, index, mask, duration_ns, now=None):
        if self.swap_armed and now is not None \
                and now >= self.change_time - self.read_ahead_ns:
            return False
        self.admin[index] = (duration_ns << 8) | (mask & 0xFF)
        return True

    def arm_swap(self, change_time):
        self.change_time = change_time
        self.swap_armed = True

    def advance(self, now):
        if self.swap_armed and now >= self.change_time:
            self.admin, self.operational = self.operational, self.admin
            self.operational_length = self.admin_length
            self.list_start = self.change_time
            self.swap_armed = False
            self.swapped_once = True

    def slot_at(self, now):
        """(mask, slot end) of the slot holding time now."""
        self.advance(now)
        if not (self.enabled and self.swapped_once):
            return 0xFF, math.inf
        cycle = sum(self.operational[k] >> 8 for k in range(self.operational_length))
        offset = (now - self.list_start) % cycle
        slot_start = now - offset
        for k in range(self.operational_length):
            duration = self.operational[k] >> 8
            if offset < duration:
                return self.operational[k] & 0xFF, slot_start + duration
            offset -= duration
            slot_start += duration
        raise AssertionError("slot walk")

    def time_left(self, now):
        mask, slot_end = self.slot_at(now)
        end = slot_end
        if self.swap_armed:
            end = min(end, self.change_time)
        return mask, end - now


# ============================================================================
# Transmit pick
# ============================================================================


def frame_ns(blocks):
    return (blocks + MARKER_BLOCKS) * BLOCK_NS


def pick(now, gate, classes, in_flight=None, express_classes=None):
    """Class that starts or resumes now, or None.

    classes maps a class number to a dict with the keys express, blocks (of
    its head frame or remainder), credit and shaper_ready. in_flight is the
    suspended or running preemptable frame, with its class, remaining blocks
    and the time left in its own slot (slot_left). express_classes holds
    every implemented express class, by default the express ones in classes.
    """
    if express_classes is None:
        express_classes = [c for c in classes if classes[c]["express"]]
    mask, left = gate.time_left(now)
    # express classes first, then the others, each highest first
    order = sorted(classes, key=lambda c: (bool(classes[c]["express"]), c), reverse=True)
    for traffic_class in order:
        head = classes[traffic_class]
        if not mask & (1 << traffic_class):
            continue
        if not head.get("credit", True) or not head.get("shaper_ready", True):
            continue
        need = frame_ns(head["blocks"])
        if need > left:
            continue
        if in_flight is not None and in_flight["class"] != traffic_class:
            if not head["express"]:
                continue
            # the suspended frame must still end inside its own slot, after
            # one largest frame of each higher express class
            remainder = frame_ns(in_flight["blocks"] + 1)
            higher = sum(1 for c in express_classes if c > traffic_class)
            reserve = higher * CHECK_SIZE_MAX_BLOCKS * BLOCK_NS
            if need + remainder + reserve > in_flight["slot_left"]:
                continue
        return traffic_class
    return None


# ============================================================================
# Go-back-N
# ============================================================================


def distance(origin, target):
    return (target - origin) % SEQUENCES


class Sender:
    """One retried class at the sending end."""

    def __init__(self):
        self.oldest = 0
        self.next = 0
        self.send = 0
        self.nak_drops = 0

    def new_frame(self):
        if self.send != self.next:
            raise ValueError("new frame during a replay")
        sequence = self.next
        self.next = (self.next + 1) % SEQUENCES
        self.send = self.next
        return sequence

    def valid(self, m):
        return distance(self.oldest, m) <= distance(self.oldest, self.next)

    def ack(self, m, nak=False):
        if not self.valid(m):
            if nak:
                self.nak_drops += 1
            return False
        self.oldest = m
        if distance(self.oldest, self.send) > distance(self.oldest, self.next):
            self.send = m
        if nak and m != self.next:
            self.send = m
        return True

    def timeout(self):
        if self.oldest != self.next:
            self.send = self.oldest


class Receiver:
    """One retried class at the receiving end."""

    def __init__(self):
        self.expected = 0

    def start(self, sequence):
        """Outcome of a START: deliver, nak or ack."""
        gap = distance(self.expected, sequence)
        if gap == 0:
            return "deliver"
        if 1 <= gap <= 127:
            return "nak"
        return "ack"

    def end(self, good):
        if good:
            self.expected = (self.expected + 1) % SEQUENCES
            return ("ack", self.expected)
        return ("nak", self.expected)


# ============================================================================
# Worst-case delay bound
# ============================================================================


class ClassConfig:
    def __init__(self, number, entry):
        self.number = number
        self.kind = KIND_NAMES[entry["kind"]]
        self.express = bool(entry["express"])
        self.retried = bool(entry["retried"])
        self.interval_ns = float(entry.get("interval_ns", 0))
        self.period_ns = float(entry.get("period_ns", 0))
        self.max_beats = int(entry.get("max_beats", SLOT_BEATS))

    def spacing_ns(self):
        """Least time between two frames of the class at the fabric."""
        if self.kind == KIND_SPORADIC:
            return self.interval_ns
        if self.kind == KIND_PERIODIC:
            return self.period_ns
        return 0.0

    def duration_ns(self):
        """Line time of its largest frame with START, END and a marker group."""
        return frame_ns(frame_block_count(self.max_beats))

    def cost_ns(self):
        """Largest frame with the control blocks that may go ahead of its START."""
        return self.duration_ns() + CONTROL_AHEAD_BLOCKS * BLOCK_NS

    def guard_ns(self):
        """Size the slot check holds back for a frame: its cost and a RESUME."""
        return self.cost_ns() + RESUME_BLOCKS * BLOCK_NS


def load_config(path):
    with open(path) as handle:
        config = json.load(handle)
    classes = {int(k): ClassConfig(int(k), v) for k, v in config["classes"].items()}
    slots = [(int(s["mask"], 0), float(s["duration_ns"])) for s in config["gate"]]
    timing = {
        "latency": float(config.get("transmit_latency_ns", 0.0)),
        "precision": float(config.get("time_precision_ns", 0.0)),
        "guard_latency": float(config.get("guard_latency_ns", 0.0)),
    }
    return classes, slots, timing


# ============================================================================
# Pick windows
# ============================================================================

LANE_TERM_MAX_BLOCKS = 28
TIME_AGE_CYCLES = 9
SLOT_OPEN_CYCLES = 13
SCALE_LOSS_BLOCKS = 1.4375
FOLLOW_CYCLES = 1


class PickTiming:
    """Edges of the pick windows as the room check places them in a slot."""

    def __init__(self, allowance_ns=0.0, lane_blocks=0, age_cycles=0, open_cycles=0,
                 loss_blocks=0.0, follow_cycles=0, resume_blocks=0):
        self.allowance_ns = allowance_ns
        self.lane_blocks = lane_blocks
        self.age_cycles = age_cycles
        self.open_cycles = open_cycles
        self.loss_blocks = loss_blocks
        self.follow_cycles = follow_cycles
        self.resume_blocks = resume_blocks

    def window(self, slot_start, slot_length, guard):
        # The lane term and the rounding of the scaled remainder take room
        # off, and the age of the time value gives some back. A pick in the
        # cycle before can hold the next one off for a cycle.
        late = ((self.lane_blocks + self.loss_blocks) * BLOCK_NS
                - (self.age_cycles - self.follow_cycles) * CORE_PERIOD_NS)
        opens = slot_start + self.open_cycles * CORE_PERIOD_NS
        closes = slot_start + slot_length - guard - self.allowance_ns - late
        return opens, closes


def design_timing(allowance_ns):
    """Room check of the design, with the lane term at its largest."""
    return PickTiming(allowance_ns, LANE_TERM_MAX_BLOCKS, TIME_AGE_CYCLES, SLOT_OPEN_CYCLES,
                      SCALE_LOSS_BLOCKS, FOLLOW_CYCLES, RESUME_BLOCKS)


def start_windows(slots, traffic_class, guard, timing):
    """Pick windows of a class in one cycle of the list. A pick must leave
    the guard (frame reserve) and the room allowance before the slot end."""
    windows = []
    time = 0.0
    for mask, length in slots:
        if mask & (1 << traffic_class):
            opens, closes = timing.window(time, length, guard)
            if closes >= opens:
                windows.append((opens, closes))
        time += length
    return windows, time


def gather(windows, cycle, phase, demand):
    """Time from phase until demand ns of start window have passed."""
    need = demand
    base = 0.0
    while True:
        for window_start, window_end in windows:
            window_start += base
            window_end += base
            if window_end <= phase and not (need == 0 and window_end == phase == window_start):
                continue
            begin = max(window_start, phase)
            if window_end - begin >= need:
                return begin + need - phase
            need -= window_end - begin
        base += cycle


def wait_for_supply(windows, cycle, demand):
    """Longest time, over every phase, to gather demand ns of start window.
    The worst phases lie at the ends and starts of the windows."""
    if demand > 0 and sum(end - start for start, end in windows) == 0:
        raise ValueError("start windows of zero length")
    phases = [end for _, end in windows] + [start for start, _ in windows]
    return max(gather(windows, cycle, phase, demand) for phase in phases)


def blocking_ns(config, classes):
    """Longest item already committed that the class must wait for: a frame
    with the control blocks ahead of its START, or at least one block."""
    blocking = BLOCK_NS
    for other in classes.values():
        if other.number == config.number:
            continue
        lower = other.number < config.number
        if config.express:
            # an express frame waits for a lower express frame, and for a
            # whole preemptable frame when the remainder rule forbids the cut
            if lower or not other.express:
                blocking = max(blocking, other.cost_ns())
        elif lower:
            blocking = max(blocking, other.cost_ns())
    return blocking


def interferers(config, classes):
    """Classes that are served first: higher express classes always, and for a
    preemptable class every express class and every higher class."""
    result = []
    for other in classes.values():
        if other.number == config.number:
            continue
        if config.express:
            if other.express and other.number > config.number:
                result.append(other)
        elif other.express or other.number > config.number:
            result.append(other)
    return result


def delay_bound(config, classes, slots, precision=0.0, timing=PickTiming()):
    """Worst-case delay of one class, ns, from eligibility to its last block,
    less the pick-to-pin latency."""
    if config.kind == KIND_APERIODIC:
        return None
    cost = config.cost_ns()

    # An express frame is judged against one block less while a
    # preemptable frame is in flight.
    guard = config.guard_ns()
    if config.express and any(not other.express for other in classes.values()):
        guard += timing.resume_blocks * BLOCK_NS

    windows, cycle = start_windows(slots, config.number, guard, timing)
    if not windows:
        raise ValueError("class %d: no slot fits its largest frame" % config.number)

    blocking = blocking_ns(config, classes)
    others = interferers(config, classes)
    for other in others:
        if other.spacing_ns() <= 0:
            raise ValueError("class %d: class %d above it has no rate bound"
                             % (config.number, other.number))

    # A suspended frame continues with a RESUME block. The bound takes it
    # that no more than two control blocks go ahead of a RESUME either.
    resume_ns = (RESUME_BLOCKS + CONTROL_AHEAD_BLOCKS) * BLOCK_NS

    # fixed point of the busy window, as in equation 7.10
    response = cost
    for _ in range(1000):
        demand = blocking
        for other in others:
            each = other.cost_ns()
            if not config.express and other.express:
                each += resume_ns
            demand += each * (math.floor(response / other.spacing_ns()) + 1)
        if config.spacing_ns() > 0:
            demand += cost * math.floor(response / config.spacing_ns())
        updated = wait_for_supply(windows, cycle, demand) + cost
        if abs(updated - response) < 1e-9:
            return updated + precision
        if updated > 100 * cycle:
            break
        response = updated
    raise ValueError("class %d: the busy window does not close" % config.number)


def bounds(path):
    classes, slots, timing = load_config(path)
    result = {}
    for number in sorted(classes, reverse=True):
        bound = delay_bound(classes[number], classes, slots, timing["precision"],
                            design_timing(timing["guard_latency"]))
        result[number] = None if bound is None else bound + timing["latency"]
    return result


# ============================================================================
# Self-test
# ============================================================================


def selftest():
    failures = []

    def check(name, got, want):
        if isinstance(want, float):
            good = got is not None and abs(got - want) < 1e-6
        else:
            good = got == want
        if not good:
            failures.append("%s: got %r, want %r" % (name, got, want))

    # CRC-8: one set bit, last or second last in transmission order
    check("crc8 bit 55", crc8(1 << 55), 0x07)
    check("crc8 bit 54", crc8(1 << 54), 0x0E)
    check("crc8 zero", crc8(0), 0x00)

    # CRC-32 check string with the START fields zero
    register = crc32_update(0xFFFFFFFF, int.from_bytes(b"123456789", "little"), 72)
    check("crc32 check value", register ^ 0xFFFFFFFF, 0xCBF43926)

    # INIT fields
    block = init_block(True, True, 0x5A, 0xC3)
    check("INIT type", block & 0xFF, TYPE_INIT)
    check("INIT ack", (block >> 8) & 1, 1)
    check("INIT waiting", (block >> 9) & 1, 1)
    check("INIT own tag", (block >> 16) & 0xFF, 0x5A)
    check("INIT echoed tag", (block >> 24) & 0xFF, 0xC3)
    check("INIT unused bits", block & 0x00FFFFFF0000FC00, 0)
    check("INIT CRC-8", block >> 56, crc8(block & ((1 << 56) - 1)))
    block = init_block(True, False, 0x01, 0x80)
    check("INIT answer", (block >> 8) & 0xFFFFFF, 0x800101)

    # START, ACK and CREDIT fields
    block = control_block(TYPE_START, 5 | (1 << 3) | (0xA7 << 4))
    check("START fields", (block >> 8) & 0xFFF, 0xA7D)
    check("ACK fields", (ack_block(6, True, 0x3C) >> 8) & 0xFFF, 0x3CE)
    check("CREDIT fields", (credit_block(2, 0x11, 0x99) >> 8) & 0xFFFFF, 0x99112)

    # block counts
    check("blocks of 16 beats", frame_block_count(16), 34)
    check("blocks of 1 beat, 8 empty", frame_block_count(1, 8), 3)
    check("blocks encoded", len(frame_blocks(bytes(256), 3, False, 0)), 34)
    check("blocks encoded short", len(frame_blocks(bytes(5), 3, False, 0)), 3)

    # suspension points
    whole = frame_blocks(bytes(256), 2, False, 9)
    first, rest = fragments(whole, 2, 4)
    check("fragment sizes", (len(first), len(rest)), (9, 26))
    check("fragment resumes", rest[0], (1, resume_block(2)))
    try:
        fragments(whole, 2, 3)
        failures.append("cut after 3 beats: no error")
    except ValueError:
        pass
    try:
        fragments(whole, 2, 16)
        failures.append("cut between END and last beat: no error")
    except ValueError:
        pass

    # gate: a change time inside a slot shortens it
    gate = Gate()
    gate.enabled = True
    gate.write_admin(0, 0x01, 10000)
    gate.admin_length = 1
    gate.arm_swap(0)
    gate.advance(0)
    gate.write_admin(0, 0x02, 10000)
    gate.arm_swap(3000)
    check("time left before the change", gate.time_left(2990)[1], 10)
    check("admin write refused near the change", gate.write_admin(1, 0, 5, now=2999), False)
    check("mask after the change", gate.time_left(3000)[0], 0x02)

    # pick: remainder rule. The express frame of 3 blocks with a marker group
    # takes 4.48 ns and the remainder of 10 blocks with RESUME and a marker
    # group 9.60 ns, 14.08 ns together.
    gate = Gate()
    check("express preempts with room",
          pick(0, gate, {6: {"express": True, "blocks": 3}},
               {"class": 2, "blocks": 10, "slot_left": 14.1}), 6)
    check("express waits without room",
          pick(0, gate, {6: {"express": True, "blocks": 3}},
               {"class": 2, "blocks": 10, "slot_left": 14.0}), None)

    # pick: below a higher express class, 41 blocks (26.24 ns) are kept
    check("lower express waits without the reserve",
          pick(0, gate, {6: {"express": True, "blocks": 3}},
               {"class": 2, "blocks": 10, "slot_left": 14.1}, express_classes=[6, 7]), None)
    check("lower express preempts with the reserve",
          pick(0, gate, {6: {"express": True, "blocks": 3}},
               {"class": 2, "blocks": 10, "slot_left": 40.4}, express_classes=[6, 7]), 6)

    # pick: an express class goes ahead of a higher preemptable class
    check("express ahead of a higher preemptable class",
          pick(0, gate, {2: {"express": False, "blocks": 3}, 1: {"express": True, "blocks": 3}}), 1)
    check("higher express class first",
          pick(0, gate, {2: {"express": False, "blocks": 3}, 1: {"express": True, "blocks": 3},
                         3: {"express": True, "blocks": 3}}), 3)
    check("higher preemptable class first",
          pick(0, gate, {2: {"express": False, "blocks": 3}, 0: {"express": False, "blocks": 3}}), 2)

    # go-back-N across the wrap
    sender = Sender()
    sender.oldest, sender.next, sender.send = 250, 3, 3
    check("ACK across the wrap", sender.ack(1), True)
    check("NAK beyond n", sender.ack(5, nak=True), False)
    check("NAK drop counted", sender.nak_drops, 1)
    sender.ack(2, nak=True)
    check("NAK replays from m", sender.send, 2)
    receiver = Receiver()
    receiver.expected = 254
    check("START ahead", receiver.start(1), "nak")
    check("START behind", receiver.start(200), "ack")

    # bound: an express class of 1-beat frames and a preemptable class of
    # 16-beat frames share one 1,000 ns slot. The express frame costs 5.12 ns
    # and 1.28 ns of control blocks ahead of it, and the slot check holds
    # back 7.04 ns with the RESUME reserve. It can miss the pick window by
    # a hair, wait 7.04 ns for the next one, then for a whole 25.60 ns
    # preemptable frame with its control blocks, and take 6.40 ns itself:
    # 39.04 ns. The design's room check closes the window earlier by the
    # 25.60 ns allowance, a full lane term of 17.92 ns, the 0.92 ns lost to
    # rounding and the 0.64 ns RESUME block for a preemptable frame in
    # flight, and later by the 9-cycle age of the time value less one cycle
    # for a pick just before. It opens 13 cycles into the slot, which gives
    # 84.12 ns and 5 cycles.
    classes = {
        1: ClassConfig(1, {"kind": "sporadic", "express": True, "retried": False,
                           "interval_ns": 100000, "max_beats": 1}),
        0: ClassConfig(0, {"kind": "aperiodic", "express": False, "retried": False,
                           "max_beats": 16}),
    }
    check("bound of a hand-worked case",
          delay_bound(classes[1], classes, [(0x03, 1000.0)]), 39.04)
    check("bound with the design's room check",
          delay_bound(classes[1], classes, [(0x03, 1000.0)], timing=design_timing(25.6)),
          84.12 + 5 * CORE_PERIOD_NS)

    # bound of a preemptable class 0 under that express class: one block of
    # blocking, and one express frame with its RESUME and two control blocks
    # ahead of each (8.32 ns). Waiting 26.24 ns for the next window, then
    # 8.96 ns, then its own 25.60 ns gives 60.80 ns.
    classes[0] = ClassConfig(0, {"kind": "sporadic", "express": False, "retried": False,
                                 "interval_ns": 100000, "max_beats": 16})
    check("bound of a preemptable class",
          delay_bound(classes[0], classes, [(0x03, 1000.0)]), 60.80)

    # with the design's room check, the window of class 0 closes earlier by
    # 25.60 + 17.92 + 0.92 ns and later by eight cycles of age, the ninth
    # being the hold after a pick: 105.24 ns and 5 cycles
    check("bound of the lowest class with the design's room check",
          delay_bound(classes[0], classes, [(0x03, 1000.0)], timing=design_timing(25.6)),
          105.24 + 5 * CORE_PERIOD_NS)

    # a slot shorter than the largest frame gives no bound
    try:
        delay_bound(classes[1], classes, [(0x03, 4.0)])
        failures.append("short slot: no error")
    except ValueError:
        pass

    for failure in failures:
        print("SELFTEST FAIL", failure)
    if failures:
        return 1
    print("SELFTEST PASS")
    return 0


# ============================================================================
# Command line
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="epimac reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    bound_command = commands.add_parser("bound", help="worst-case delay per class")
    bound_command.add_argument("--config", required=True)
    commands.add_parser("selftest", help="hand-worked cases")
    arguments = parser.parse_args()

    if arguments.command == "selftest":
        return selftest()

    try:
        result = bounds(arguments.config)
    except ValueError as problem:
        print("BOUND ERROR", problem)
        return 1
    for number, bound in result.items():
        if bound is None:
            print("class %d  bound_ns none" % number)
        else:
            print("class %d  bound_ns %.2f" % (number, bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
