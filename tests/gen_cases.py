#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the testbench cases from the reference model
# =============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.mcif_model import Registers, filter_frame, rel_low_blocks  # noqa: E402


# =============================================================================
# Register map
# =============================================================================

ID = 0x000
INFO = 0x004
CTRL = 0x008
WIDTH = 0x00C
HEIGHT = 0x010
HBLANK = 0x014
DUTY = 0x018
GAIN = 0x01C
NOISE = 0x020
MARGIN = 0x024
STATUS = 0x028
REL_MIN = 0x02C   # revisions C, E and F

FIELD_MASK = {
    ID:     0xFFFFFFFF,
    INFO:   0x0000FF0F,
    CTRL:   0x00000001,
    WIDTH:  0x00000FFF,
    HEIGHT: 0x00000FFF,
    HBLANK: 0x00000FFF,
    DUTY:   0x000000FF,
    GAIN:   0x000000FF,
    NOISE:  0x00000007,
    MARGIN: 0x000003FF,
    STATUS: 0x0000001F,
}

RESET_VALUE = {
    CTRL:   0,
    WIDTH:  3840,
    HEIGHT: 2160,
    HBLANK: 560,
    DUTY:   255,
    GAIN:   16,
    NOISE:  2,
    MARGIN: 0,
}

# Revisions A and B use the map above, and revision C adds REL_MIN. Revision E
# adds INFO.REVISION and STATUS.REL_LOW to the map of revision C, and revisions
# F and G keep the map of revision E.
REVISIONS = ("A", "B", "C", "E", "F", "G")

FIELD_MASK_C = dict(FIELD_MASK)
FIELD_MASK_C[REL_MIN] = 0x0000000F

RESET_VALUE_C = dict(RESET_VALUE)
RESET_VALUE_C[REL_MIN] = 0

FIELD_MASK_E = dict(FIELD_MASK_C)
FIELD_MASK_E[INFO] = 0x00FFFF0F
FIELD_MASK_E[STATUS] = 0x0000003F

RESET_VALUE_E = dict(RESET_VALUE_C)

# INFO.REVISION, the letter of the revision where the map has the field
REVISION_CODE = {"E": 0x45, "F": 0x46, "G": 0x47}

# Output latency L of revision F (mcif_pkg::LATENCY), which its cases compare
# with INFO.LATENCY. Revision G has the same pipeline.
LATENCY_F = 25

# INFO.LATENCY where the cases of a revision compare it
INFO_LATENCY = {"F": LATENCY_F, "G": LATENCY_F}


def register_map(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown layout revision {revision}")
    if revision == "C":
        return FIELD_MASK_C, RESET_VALUE_C
    if revision in ("E", "F", "G"):
        return FIELD_MASK_E, RESET_VALUE_E
    return FIELD_MASK, RESET_VALUE


def with_rel_low(revision):
    return bool(register_map(revision)[0][STATUS] & REL_LOW)


def info_value(revision):
    return TAPS | INFO_LATENCY.get(revision, 0) << 8 | REVISION_CODE.get(revision, 0) << 16


def info_mask(revision):
    return 0xFFFFFFFF if revision in INFO_LATENCY else 0xFFFF00FF


ID_VALUE = 0x4D434946

# The tap count that mcif is built with (its TAPS parameter)
TAPS = 13

OKAY = 0
DECERR = 3

LINE_LENGTH = 0x01
FRAME_LENGTH = 0x02
HBLANK_ERROR = 0x04
FLUSH = 0x08
UNDERRUN = 0x10
REL_LOW = 0x20

# REL_LOW is set this many edges after the reference edge of the block's
# first output pixel.
REL_LOW_DELAY = 11

# A STATUS bit is compared only when its last set or reset lies this many
# edges before the read, because the crossing delay is not specified.
STATUS_GUARD = 16

# Window edges and reset lengths that keep every reset window inside the reset.
MAX_LATENCY = 40
MIN_RESET = 48

if not all(latency <= MAX_LATENCY for latency in INFO_LATENCY.values()):
    raise ValueError(f"an output latency in {INFO_LATENCY} exceeds {MAX_LATENCY}")


# =============================================================================
# Pictures and vectors
# =============================================================================

def picture(width, height, index):
    luma = []
    chroma = []
    for y in range(height):
        luma_row = []
        chroma_row = []
        for x in range(width):
            u = x + 3 * index
            v = y + 2 * index
            block = ((u // 5) + (v // 4)) & 1
            grain = (x * 37 + y * 91 + index * 53) % 61
            # The slope is a sawtooth to keep full-width lines from clipping at 1023
            slope = (x * 2) % 384 if index % 2 else (x // 2) % 192
            luma_row.append(min(1023, 150 + 560 * block + grain + slope))
            if x % 2 == 0:
                chroma_row.append((64 + 8 * x + 3 * y + 5 * index) % 1024)
            else:
                chroma_row.append((960 - 5 * x - 7 * y - 2 * index) % 1024)
        luma.append(luma_row)
        chroma.append(chroma_row)
    return luma, chroma


def vector_word(vx, vy, rel):
    return ((rel & 0xF) << 20) | ((vy & 0x3FF) << 10) | (vx & 0x3FF)


def vector_rows(width, height, index):
    rows = []
    for row in range(height // 8):
        words = []
        for block in range(width // 8):
            vx = (block * 29 + row * 53 + index * 17) % 161 - 80
            vy = (block * 13 + row * 31 + index * 7) % 61 - 30
            rel = 1 + (block * 5 + row * 3 + index) % 15
            words.append(vector_word(vx, vy, rel))
        rows.append(words)
    return rows


# =============================================================================
# Case description
# =============================================================================

class Frame:
    def __init__(self, start, width, height, index):
        self.start = start
        self.width = width
        self.height = height
        self.index = index
        self.luma, self.chroma = picture(width, height, index)
        self.first = []
        self.end = start

    def swap_edge(self, k):
        if k == 0:
            return self.first[2] + self.width
        return self.first[8 * (k - 1) + 10] + self.width + 8

    def period(self):
        return self.first[self.height - 1] - self.first[self.height - 2]

    def flush_end(self):
        last = self.first[self.height - 1]
        return last + 3 * self.period() + self.width + 8

    def line_edge(self, line, pixel=0):
        return self.first[line] + pixel


class Access:
    def __init__(self, kind, addr, data, earliest, strobe, mode, delay, pair):
        self.kind = kind
        self.addr = addr
        self.data = data
        self.earliest = earliest
        self.strobe = strobe
        self.mode = mode
        self.delay = delay
        self.pair = pair
        self.start = None
        self.aw_from = None
        self.w_from = None
        self.aw_done = False
        self.w_done = False
        self.ar_done = False
        self.seen = None
        self.handshake = None
        self.done = None
        self.cut = False
        self.resp = OKAY
        self.expect = 0
        self.mask = 0xFFFFFFFF
        self.status_read = False


class Case:
    def __init__(self, name, revision="A"):
        self.name = name
        self.revision = revision
        self.field_mask, self.reset_value = register_map(revision)
        self.video = {}
        self.pix_resets = []
        self.reg_resets = []
        self.words = []
        self.accesses = []
        self.frames = []
        self.tail = 160

    # video source
    def pixel(self, cycle, data, sof, eol):
        if cycle in self.video:
            raise ValueError(f"{self.name}: two pixels in cycle {cycle}")
        self.video[cycle] = (data, sof, eol)

    def send_frame(self, start, width, height, index, gap=40, gaps=None, lines=None,
                   extra_lines=0, eol_early=None, no_eol=None, hole=None):
        frame = Frame(start, width, height, index)
        gaps = gaps or {}
        count = height if lines is None else lines
        cycle = start
        last = None
        for y in range(count + extra_lines):
            if y > 0:
                cycle = last + gaps.get(y, gap) + 1
            frame.first.append(cycle)
            row = y % height
            pixels = width
            if no_eol == y:
                pixels = width + 4
            if eol_early is not None and eol_early[0] == y:
                pixels = eol_early[1] + 1
            for x in range(pixels):
                if hole == (y, x):
                    cycle += 1
                column = x % width
                data = (frame.chroma[row][column] << 10) | frame.luma[row][column]
                self.pixel(cycle, data, int(y == 0 and x == 0), int(x == pixels - 1))
                cycle += 1
            last = cycle - 1
        frame.end = last
        self.frames.append(frame)
        return frame

    # vector converter
    def send_vectors(self, frame, rows=None, start=None, when=None):
        rows = rows if rows is not None else vector_rows(frame.width, frame.height, frame.index)
        start = frame.start + 2 if start is None else start
        when = when or {}
        for row, words in enumerate(rows):
            for block, word in enumerate(words):
                self.words.append([word, when.get((row, block), start)])
        return rows

    # resets, given as the first cycle low and the first cycle high again
    def reset_pix(self, low, high):
        assert high - low >= MIN_RESET
        self.pix_resets.append((low, high))

    def reset_reg(self, low, high):
        # rst_reg_n changes only in the first clk_pix cycle of a clk_reg cycle
        assert (low % 2 == 1 or low == 0) and high % 2 == 1
        self.reg_resets.append((low, high))

    # register accesses
    def write(self, addr, data, at, strobe=0xF, mode=0, delay=0, pair=False):
        access = Access(1, addr, data, at, strobe, mode, delay, pair)
        self.accesses.append(access)
        return access

    def read(self, addr, at, delay=0, pair=False):
        access = Access(2, addr, 0, at, 0, 0, delay, pair)
        self.accesses.append(access)
        return access

    def program(self, at, **values):
        names = {"ctrl": CTRL, "width": WIDTH, "height": HEIGHT, "hblank": HBLANK,
                 "duty": DUTY, "gain": GAIN, "noise": NOISE, "margin": MARGIN,
                 "rel_min": REL_MIN}
        if any(names[key] not in self.field_mask for key in values):
            raise ValueError(f"{self.name}: register not in the map of revision {self.revision}")
        return [self.write(names[key], value, at) for key, value in values.items()]

    def length(self):
        ends = [max(self.video) if self.video else 0]
        ends += [frame.flush_end() for frame in self.frames if len(frame.first) >= frame.height]
        ends += [access.earliest + 40 for access in self.accesses]
        ends += [word[1] + 40 for word in self.words]
        ends += [high + 40 for _, high in self.pix_resets + self.reg_resets]
        return max(ends) + MAX_LATENCY + self.tail


# =============================================================================
# Cycle model of the block
# =============================================================================

class BlockFrame:
    def __init__(self, source, sof, idle):
        self.source = source
        self.sof = sof
        self.start = sof + 1
        self.idle = idle
        self.shadow = None
        self.first = [sof]
        self.lines = 0
        self.in_line = True
        self.count = 1
        self.last_end = None
        self.flush_end = None
        self.filtered = False
        self.rows_used = {}
        self.cut = None
        self.underruns = []
        self.aborted = False
        self.rel_low_edges = []

    @property
    def width(self):
        return self.shadow[WIDTH]

    @property
    def height(self):
        return self.shadow[HEIGHT]

    # idle rule at the frame start edge
    def in_step(self, link):
        return not self.aborted and (link == "in" or (link == "out" and self.idle >= 16))


class Simulation:
    def __init__(self, case):
        self.case = case
        self.cycles = case.length()
        self.stim = [0] * self.cycles
        self.build_inputs()
        self.field_mask = case.field_mask
        self.reset_value = case.reset_value
        self.regs = dict(self.reset_value)
        self.status = 0
        self.status_last_set = {}
        self.status_events = []
        self.unknown_bits = 0
        self.windows = []
        self.records = []
        self.transfers = []
        self.ready_mask = set()
        self.rel_low_sets = []
        self.log = []

    # inputs of every cycle
    def build_inputs(self):
        case = self.case
        self.by_start = {frame.start: frame for frame in case.frames}
        for n in range(self.cycles):
            word = 0
            if n in case.video:
                data, sof, eol = case.video[n]
                word = data | (1 << 20) | (sof << 21) | (eol << 22)
            if not any(low <= n < high for low, high in case.pix_resets):
                word |= 1 << 23
            if not any(low <= n < high for low, high in case.reg_resets):
                word |= 1 << 24
            self.stim[n] = word
        self.rst_pix = [(w >> 23) & 1 for w in self.stim]
        self.rst_reg = [(w >> 24) & 1 for w in self.stim]

    # STATUS
    def status_set(self, bits, edge):
        self.status |= bits
        for bit in range(6):
            if bits >> bit & 1:
                self.status_last_set[bit] = edge
        self.status_events.append((edge, bits, "set"))

    def status_clear(self, bits, edge):
        for bit in range(6):
            # An error bit is kept by a clear at its detection edge or the edge
            # after it. REL_LOW's edge is the one at which STATUS shows it set,
            # so a clear after that edge removes it.
            guard = 1 if 1 << bit == REL_LOW else 2
            if bits >> bit & 1 and self.status_last_set.get(bit, -99) <= edge - guard:
                self.status &= ~(1 << bit)
        self.unknown_bits &= ~bits
        self.status_events.append((edge, bits, "clear"))

    # register file
    def reg_write(self, addr, data, strobe, edge):
        addr &= 0xFFC
        if addr not in self.field_mask:
            return DECERR
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if addr == STATUS:
            self.status_clear(data & mask & self.field_mask[STATUS], edge)
        elif addr in self.regs:
            value = (self.regs[addr] & ~mask) | (data & mask)
            self.regs[addr] = value & self.field_mask[addr]
        return OKAY

    def reg_read(self, addr):
        addr &= 0xFFC
        if addr not in self.field_mask:
            return 0, DECERR
        if addr == ID:
            return ID_VALUE, OKAY
        if addr == INFO:
            return info_value(self.case.revision), OKAY
        if addr == STATUS:
            return self.status, OKAY
        return self.regs[addr], OKAY

    # ------------------------------------------------------------------------
    # AXI master and slave, one clk_reg edge
    # ------------------------------------------------------------------------
    def axi_init(self):
        self.master_next = 0
        self.master_last_done = -2
        self.active = []
        self.drive = dict(awvalid=0, wvalid=0, bready=0, arvalid=0, rready=0,
                          awaddr=0, wdata=0, wstrb=0, araddr=0)
        self.slave = dict(awready=0, wready=0, bvalid=0, bresp=0, arready=0, rvalid=0,
                          rdata=0, rresp=0)
        self.write_active = None
        self.read_active = None

    def axi_step(self, m):
        drive = self.drive
        slave = self.slave
        slave_reset = m < 4 or self.rst_reg[m - 4] == 0

        hs_aw = drive["awvalid"] and slave["awready"]
        hs_w = drive["wvalid"] and slave["wready"]
        hs_b = slave["bvalid"] and drive["bready"]
        hs_ar = drive["arvalid"] and slave["arready"]
        hs_r = slave["rvalid"] and drive["rready"]

        # slave
        if slave_reset:
            new = dict(awready=0, wready=0, bvalid=0, bresp=0, arready=0, rvalid=0,
                       rdata=0, rresp=0)
            self.regs = dict(self.reset_value)
        else:
            new = dict(slave)
            if hs_ar:
                value, resp = self.reg_read(drive["araddr"])
                new.update(rvalid=1, rdata=value, rresp=resp)
                access = self.read_active
                access.handshake = m
                access.expect = value
                access.resp = resp
                access.status_read = (drive["araddr"] & 0xFFC) == STATUS
                if access.status_read:
                    access.mask = ~self.unknown_bits & 0xFFFFFFFF
                if (drive["araddr"] & 0xFFC) == INFO:
                    access.mask = info_mask(self.case.revision)
            elif slave["rvalid"] and drive["rready"]:
                new["rvalid"] = 0
            new["arready"] = int(not slave["arready"] and not slave["rvalid"] and drive["arvalid"])
            if hs_aw and hs_w:
                resp = self.reg_write(drive["awaddr"], drive["wdata"], drive["wstrb"], m)
                new.update(bvalid=1, bresp=resp)
                self.write_active.handshake = m
                self.write_active.resp = resp
            elif hs_aw or hs_w:
                raise RuntimeError(f"{self.case.name}: split write handshake at {m}")
            elif slave["bvalid"] and drive["bready"]:
                new["bvalid"] = 0
            both = drive["awvalid"] and drive["wvalid"]
            ready = int(not slave["awready"] and not slave["bvalid"] and both)
            new["awready"] = ready
            new["wready"] = ready

        # master: completions at m
        if hs_aw:
            self.write_active.aw_done = True
        if hs_w:
            self.write_active.w_done = True
        if hs_ar:
            self.read_active.ar_done = True
        if hs_b:
            self.finish(self.write_active, m)
            self.write_active = None
        if hs_r:
            self.finish(self.read_active, m)
            self.read_active = None

        next_rst = self.rst_reg[m + 1] if m + 1 < self.cycles else self.rst_reg[m]
        if self.rst_reg[m] == 0 or next_rst == 0:
            for access in self.active:
                access.cut = True
            self.active = []
            self.write_active = None
            self.read_active = None
            self.master_last_done = max(self.master_last_done, m)
        else:
            if new["bvalid"] and self.write_active and self.write_active.seen is None:
                self.write_active.seen = m + 2
            if new["rvalid"] and self.read_active and self.read_active.seen is None:
                self.read_active.seen = m + 2
            self.issue(m)

        self.drive = self.master_drive(m + 2)
        self.slave = new

    def finish(self, access, m):
        access.done = m
        self.active.remove(access)
        self.master_last_done = max(self.master_last_done, m)

    def issue(self, m):
        accesses = self.case.accesses
        if self.active or self.master_next >= len(accesses):
            return
        access = accesses[self.master_next]
        start = max(access.earliest, self.master_last_done + 2)
        start += start % 2
        if m + 2 < start:
            return
        group = [access]
        self.master_next += 1
        if access.pair:
            group.append(accesses[self.master_next])
            self.master_next += 1
        for item in group:
            item.start = m + 2
            if item.kind == 1:
                if self.write_active:
                    raise RuntimeError(f"{self.case.name}: two writes paired")
                item.aw_from = item.start + (4 if item.mode == 1 else 0)
                item.w_from = item.start + (4 if item.mode == 2 else 0)
                self.write_active = item
            else:
                if self.read_active:
                    raise RuntimeError(f"{self.case.name}: two reads paired")
                self.read_active = item
            self.active.append(item)

    def master_drive(self, edge):
        drive = dict(awvalid=0, wvalid=0, bready=0, arvalid=0, rready=0,
                     awaddr=0, wdata=0, wstrb=0, araddr=0)
        write = self.write_active
        if write:
            if not write.aw_done and edge >= write.aw_from:
                drive.update(awvalid=1, awaddr=write.addr)
            if not write.w_done and edge >= write.w_from:
                drive.update(wvalid=1, wdata=write.data, wstrb=write.strobe)
            drive["bready"] = int(write.delay == 0 or
                                  (write.seen is not None and edge >= write.seen + 2 * write.delay))
        read = self.read_active
        if read:
            if not read.ar_done:
                drive.update(arvalid=1, araddr=read.addr)
            drive["rready"] = int(read.delay == 0 or
                                  (read.seen is not None and edge >= read.seen + 2 * read.delay))
        return drive

    # ------------------------------------------------------------------------
    # Pixel domain, every clk_pix edge
    # ------------------------------------------------------------------------
    def run(self):
        case = self.case
        words = case.words
        self.axi_init()

        link = "reset"
        link_words = 0
        ready = 0
        fill_row = None
        rows = {}
        discard = 0
        pending_open = None
        idle = 0

        presented = None
        next_word = 0

        record = None
        state = "wait"
        swaps = {}
        starts = {}
        previous_reset = True
        rel_low_due = {}
        has_rel_low = self.field_mask[STATUS] & REL_LOW

        def cut(rec, limit, window, edge):
            if rec is None:
                return
            rec.cut = limit if rec.cut is None else min(rec.cut, limit)
            for swap_edge in [e for e, (r, _) in swaps.items() if r is rec and e >= edge]:
                del swaps[swap_edge]
            self.windows.append(window)

            # Blocks at or after the cut may or may not set REL_LOW.
            late = [e for e in rec.rel_low_edges if e >= edge - 2]
            if late:
                self.unknown_bits |= REL_LOW
            for due_edge in late:
                if rel_low_due.get(due_edge) is rec:
                    del rel_low_due[due_edge]

        # REL_LOW edges of output line y, from its reference edge step0
        def schedule_rel_low(rec, y, step0):
            if not has_rel_low or not rec.filtered:
                return
            words = rec.rows_used.get(y // 8)
            if words is None:
                raise RuntimeError(f"{case.name}: line {y} before its block row at {step0}")
            for _, block in rel_low_blocks([words], rec.shadow[REL_MIN]):
                edge = step0 + 8 * block + REL_LOW_DELAY
                if rel_low_due.get(edge, rec) is not rec:
                    raise RuntimeError(f"{case.name}: two frames set REL_LOW at {edge}")
                rel_low_due[edge] = rec
                rec.rel_low_edges.append(edge)

        for n in range(self.cycles):
            in_reset = n < 2 or self.rst_pix[n - 2] == 0
            ignored = in_reset or self.rst_pix[n - 1] == 0
            errors = []

            # converter, cycle n
            available = next_word < len(words) and words[next_word][1] <= n
            if available:
                self.stim[n] |= 1 << 25
            if presented is None and available:
                presented = next_word
                next_word += 1
            valid = presented is not None
            if ready:
                self.stim[n] |= 1 << 26
            if n >= 3 and n not in self.ready_mask:
                self.stim[n] |= 1 << 27

            # transfer at edge n belongs to the state before the edge
            opening = None
            if valid and ready:
                word = words[presented][0]
                use = "discard"
                if n in starts and starts[n].in_step(link):
                    # A frame that starts in step counts the word of its start
                    # edge as word 0 of row 0, and drops a late rest without it.
                    opening = word
                    use = "row 0"
                elif link == "in":
                    if discard > 0:
                        discard -= 1
                        use = "rest"
                        if discard == 0 and pending_open is not None:
                            fill_row = pending_open
                            pending_open = None
                    elif fill_row is not None and len(rows[fill_row]) < link_words:
                        rows[fill_row].append(word)
                        use = f"row {fill_row}"
                    else:
                        raise RuntimeError(f"{case.name}: transfer with the bank full at {n}")
                self.transfers.append((n, presented, use))
                presented = None
            idle = 0 if (in_reset or valid) else idle + 1

            # reset entry and exit
            if in_reset and not previous_reset:
                reset_edge = n - 2
                cut(record, reset_edge + 1, (reset_edge + 2, reset_edge + 2 + MAX_LATENCY + 1, 0), n)
                self.status = 0
                self.unknown_bits = 0
                self.status_events.append((n, self.field_mask[STATUS], "set"))
                for due_edge in [e for e in rel_low_due if e >= n]:
                    del rel_low_due[due_edge]
                for edge in (n - 1, n, n + 1):
                    if edge in swaps or edge in starts:
                        raise RuntimeError(f"{case.name}: swap or frame start beside reset at {n}")
            if in_reset:
                link = "reset"
                fill_row = None
                rows = {}
                discard = 0
                pending_open = None
                record = None
                state = "wait"
                swaps.clear()
                starts.clear()
            elif previous_reset:
                link = "out"
            previous_reset = in_reset

            if n in rel_low_due:
                del rel_low_due[n]
                self.status_set(REL_LOW, n)
                self.rel_low_sets.append(n)

            # frame start edge: shadow load and link
            if n in starts:
                rec = starts.pop(n)
                rec.shadow = dict(self.regs)
                link_words = rec.width // 8
                if rec.in_step(link):
                    link = "in"
                    rows = {0: [] if opening is None else [opening]}
                    fill_row = 0
                    discard = 0
                    pending_open = None
                    rec.filtered = True
                rec.rows = rows
                self.log.append((n, f"frame start {rec.source.index} filtered {rec.filtered}"))

            # video
            if not ignored:
                data = self.stim[n]
                pix_valid = data >> 20 & 1
                sof = data >> 21 & 1
                eol = data >> 22 & 1
                if pix_valid and sof:
                    if state == "lines":
                        errors.append(FRAME_LENGTH)
                    elif state == "flush" and n <= record.flush_end:
                        errors.append(FLUSH)
                    if errors:
                        if idle >= 16:
                            raise RuntimeError(f"{case.name}: error vi_sof at {n} after 16 idle edges")
                        cut(record, n - 9, (n - 8, n - 4, 1), n)
                    source = self.by_start.get(n)
                    if source is None:
                        raise RuntimeError(f"{case.name}: vi_sof at {n} without a frame")
                    record = BlockFrame(source, n, idle)
                    self.records.append(record)
                    starts[n + 1] = record
                    state = "lines"
                    if eol:
                        # A vi_sof pixel with vi_eol starts a frame that its own error
                        # ends at once, so the start edge leaves the link out of step
                        errors.append(LINE_LENGTH)
                        record.aborted = True
                        state = "wait"
                elif state == "flush":
                    if pix_valid:
                        errors.append(FRAME_LENGTH)
                elif state == "lines" and record.shadow is not None:
                    width = record.width
                    if record.in_line:
                        if not pix_valid:
                            errors.append(LINE_LENGTH)
                        else:
                            record.count += 1
                            if eol and record.count < width:
                                errors.append(LINE_LENGTH)
                            elif record.count == width and not eol:
                                errors.append(LINE_LENGTH)
                            elif record.count == width:
                                record.in_line = False
                                record.last_end = n
                                record.lines += 1
                                if record.lines == 3:
                                    swaps[n + 1] = (record, 0)
                                if record.lines == record.height:
                                    state = "flush"
                                    last = record.first[-1]
                                    period = last - record.first[-2]
                                    record.flush_end = last + 3 * period + width + 8
                                    for k in range(1, 4):
                                        schedule_rel_low(record, record.height - 4 + k,
                                                         last + k * period)
                    elif pix_valid:
                        blank = max(record.shadow[HBLANK], 40)
                        if n - record.last_end < blank + 1:
                            errors.append(HBLANK_ERROR)
                        else:
                            record.first.append(n)
                            record.in_line = True
                            record.count = 1
                            line = len(record.first) - 1
                            if line >= 3:
                                schedule_rel_low(record, line - 3, n)
                            if line >= 10 and (line - 10) % 8 == 0:
                                row = (line - 10) // 8
                                if row <= record.height // 8 - 2:
                                    swaps[n + width + 8] = (record, row + 1)
                if errors and not sof:
                    cut(record, n - 9, (n - 8, n - 4, 1), n)
                    state = "wait"
                    record = None
                if errors:
                    for bit in errors:
                        self.status_set(bit, n)
                    link = "out"
                    # mv_ready driven by the error edge and the next one still
                    # follows the fill that the error ends
                    self.ready_mask.update(range(n + 1, n + 3))
                    self.log.append((n, f"error {errors}"))

            # bank swap
            if n in swaps:
                rec, k = swaps.pop(n)
                if link == "in" and rec.filtered:
                    count = len(rows.get(k, []))
                    if count < link_words:
                        used = 2 * (count // 2)
                        rec.rows_used[k] = rows.get(k, [])[:used] + [0] * (link_words - used)
                        rec.underruns.append((k, count, n))
                        self.log.append((n, f"underrun row {k} with {count} words"))
                        discard += link_words - count
                        self.status_set(UNDERRUN, n)
                    else:
                        rec.rows_used[k] = list(rows[k])
                    if fill_row == k:
                        fill_row = None
                    if k + 1 < rec.height // 8:
                        rows[k + 1] = []
                        if discard > 0:
                            pending_open = k + 1
                        else:
                            fill_row = k + 1
                else:
                    # An out-of-step frame fills no bank, and whether its swaps
                    # count as underruns is left open, so the bit is not compared.
                    self.unknown_bits |= UNDERRUN
                self.log.append((n, f"swap {k}"))

            # mv_ready after edge n
            if link == "reset":
                ready = 0
            elif link == "out":
                ready = 1
            else:
                filling = fill_row is not None and len(rows[fill_row]) < link_words
                ready = int(discard > 0 or filling)

            if n % 2 == 0:
                self.axi_step(n)

        if next_word < len(words) or presented is not None:
            raise RuntimeError(f"{case.name}: {len(words) - next_word} vector words never presented")
        for access in case.accesses:
            if access.done is None and not access.cut:
                raise RuntimeError(f"{case.name}: access at {access.earliest} never completed")
        self.finish_status_masks()
        return self

    def finish_status_masks(self):
        for access in self.case.accesses:
            if not access.status_read or access.cut:
                continue
            edge = access.handshake
            for event, bits, kind in self.status_events:
                guard = STATUS_GUARD if kind == "set" else 2
                if edge - guard <= event <= edge + 2:
                    access.mask &= ~bits
            access.expect &= access.mask

    # ------------------------------------------------------------------------
    # Expected output
    # ------------------------------------------------------------------------
    def expected(self):
        pixels = []
        for rec in self.records:
            if rec.shadow is None:
                continue
            source = rec.source
            width = rec.width
            height = rec.height
            if (width, height) != (source.width, source.height):
                raise RuntimeError(f"{self.case.name}: frame {source.index} sent as "
                                   f"{source.width}x{source.height}, shadow {width}x{height}")
            blocks = width // 8
            if rec.filtered:
                vectors = [rec.rows_used.get(k, [0] * blocks) for k in range(height // 8)]
            else:
                vectors = [[0] * blocks for _ in range(height // 8)]
            shadow = rec.shadow
            regs = Registers(enable=shadow[CTRL] & 1, width=width, height=height,
                             hblank=shadow[HBLANK], duty=shadow[DUTY], gain=shadow[GAIN],
                             noise_shift=shadow[NOISE], margin=shadow[MARGIN],
                             rel_min=shadow.get(REL_MIN, 0))
            luma, chroma = filter_frame(source.luma, source.chroma, vectors, regs, taps=TAPS)
            for y in range(height):
                if y <= height - 4:
                    if y + 3 >= len(rec.first):
                        break
                    step0 = rec.first[y + 3]
                else:
                    if rec.lines < height:
                        break
                    period = rec.first[height - 1] - rec.first[height - 2]
                    step0 = rec.first[height - 1] + (y - (height - 4)) * period
                for x in range(width):
                    ref = step0 + x
                    if rec.cut is not None and ref > rec.cut:
                        continue
                    data = (chroma[y][x] << 10) | luma[y][x]
                    pixels.append((ref, data, int(x == 0 and y == 0), int(x == width - 1)))
        for before, after in zip(pixels, pixels[1:]):
            if after[0] <= before[0]:
                raise RuntimeError(f"{self.case.name}: output order broken at edge {after[0]}")
        return pixels


# =============================================================================
# Files
# =============================================================================

def write_case(case, sim, pixels, out_dir):
    folder = os.path.join(out_dir, case.name)
    os.makedirs(folder, exist_ok=True)
    header = f"// tests/gen_cases.py, case {case.name}\n"

    def dump(name, digits, values):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(header)
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    axi = []
    for access in case.accesses:
        data = access.data if access.kind == 1 else access.expect
        mask = access.mask if access.kind == 2 else 0
        word = (data & 0xFFFFFFFF)
        word |= (mask & 0xFFFFFFFF) << 32
        word |= (access.addr & 0xFFF) << 64
        word |= (access.delay & 0xF) << 76
        word |= int(access.cut) << 82
        word |= int(access.pair) << 83
        word |= (access.mode & 3) << 84
        word |= (access.resp & 3) << 86
        word |= (access.strobe & 0xF) << 88
        word |= access.kind << 92
        word |= (access.earliest & 0xFFFFFFFF) << 96
        axi.append(word)

    expect = [(ref << 32) | (eol << 21) | (sof << 20) | data for ref, data, sof, eol in pixels]
    skip = [(kind << 64) | (first << 32) | last for first, last, kind in sim.windows]
    meta = [sim.cycles, len(case.words), len(case.accesses), len(pixels), len(sim.windows)]

    dump("meta.hex", 8, meta)
    dump("stim.hex", 8, sim.stim)
    dump("vectors.hex", 6, [word for word, _ in case.words])
    dump("axi.hex", 32, axi)
    dump("expect.hex", 16, expect)
    dump("skip.hex", 17, skip)


# =============================================================================
# Cases
# =============================================================================

# Revisions E to G read INFO differently from each other and from revisions
# A to C, so their cases carry the revision letter as a prefix.
def case_name(base, revision):
    return f"{revision.lower()}_{base}" if revision in REVISION_CODE else base


def prologue(case, **values):
    case.reset_pix(0, 64)
    case.reset_reg(0, 17)
    case.read(INFO, 20)
    case.program(24, **values)
    return 140


def next_sof(frame, slack=24):
    return frame.flush_end() + slack


def check(condition, message):
    if not condition:
        raise RuntimeError(message)


def case_workload(revision="A"):
    case = Case(case_name("workload", revision), revision)
    t = prologue(case, ctrl=1, width=96, height=24, hblank=40, duty=200, gain=40, noise=3, margin=4)
    for index in range(4):
        frame = case.send_frame(t, 96, 24, index, gap=44)
        case.send_vectors(frame)
        t = next_sof(frame)
    case.read(STATUS, t - 60)
    return case, None


def case_min_blank(revision="A"):
    case = Case(case_name("min_blank", revision), revision)
    t = prologue(case, ctrl=1, width=48, height=16, hblank=40, duty=230, gain=36, noise=2, margin=1)
    for index in range(4):
        gaps = {15: 57} if index == 1 else None
        frame = case.send_frame(t, 48, 16, 10 + index, gap=40, gaps=gaps)
        case.send_vectors(frame)
        if index == 1:
            case.write(HBLANK, 0, frame.start + 200)
        t = frame.flush_end() + 1
    case.read(HBLANK, t - 100)
    case.read(STATUS, t - 60)

    def verify(sim):
        check(sim.case.accesses[-1].expect == 0, "min_blank: STATUS not clear")
    return case, verify


def case_width_change(revision="A"):
    case = Case(case_name("width_change", revision), revision)
    t = prologue(case, ctrl=1, width=96, height=16, hblank=40, duty=255, gain=30, noise=2, margin=0)
    sizes = [(96, 16), (48, 24), (96, 8), (72, 16), (24, 16)]
    for index, (width, height) in enumerate(sizes):
        frame = case.send_frame(t, width, height, 20 + index)
        case.send_vectors(frame, start=frame.start + (1 if index else 2))
        if index + 1 < len(sizes):
            width_next, height_next = sizes[index + 1]
            case.write(WIDTH, width_next, frame.first[5])
            case.write(HEIGHT, height_next, frame.first[5] + 40)
        t = next_sof(frame, 30)
    case.read(STATUS, t - 40)

    def verify(sim):
        check(sim.case.accesses[-1].expect == 0, "width_change: STATUS not clear")
    return case, verify


def case_underrun(revision="A"):
    case = Case(case_name("underrun", revision), revision)
    t = prologue(case, ctrl=1, width=96, height=24, hblank=40, duty=210, gain=44, noise=2, margin=2)

    def late(frame, row, arrived, delay):
        edge = frame.swap_edge(row)
        blocks = frame.width // 8
        return {(row, block): edge + delay for block in range(arrived, blocks)}

    # row 1 short by 7 (5 arrived, 4 used)
    frame = case.send_frame(t, 96, 24, 30)
    case.send_vectors(frame, when=late(frame, 1, 5, 3))
    case.read(STATUS, frame.first[20])
    status_clear_edge = frame.swap_edge(2) + 60
    case.write(STATUS, UNDERRUN, status_clear_edge)
    case.read(STATUS, status_clear_edge + 30)
    t = next_sof(frame)

    # row 0 short by 6 (6 arrived and used), row 1 empty at its swap
    frame = case.send_frame(t, 96, 24, 31)
    when = late(frame, 0, 6, 20)
    when.update(late(frame, 1, 0, 2))
    case.send_vectors(frame, when=when)
    underrun_edge = frame.swap_edge(1)
    clear = case.write(STATUS, UNDERRUN, underrun_edge - 2)
    case.read(STATUS, frame.first[22])
    t = next_sof(frame)
    case.write(WIDTH, 72, t - 200)

    # odd rows of 9: 8 arrived, then 3 arrived (2 used)
    frame = case.send_frame(t, 72, 24, 32)
    when = late(frame, 1, 8, 1)
    when.update(late(frame, 2, 3, 9))
    case.send_vectors(frame, when=when)
    t = next_sof(frame)

    frame = case.send_frame(t, 72, 24, 33)
    case.send_vectors(frame)
    case.write(STATUS, 0x1F, frame.first[1])
    cleared = case.read(STATUS, frame.first[20])
    t = next_sof(frame)

    # the late rest of row 0 ends at the edge of swap 1, which finds row 1 empty
    frame = case.send_frame(t, 72, 24, 34)
    meet = frame.swap_edge(1)
    case.send_vectors(frame, when={(0, block): meet - 8 + block for block in range(4, 9)})
    if with_rel_low(revision):
        case.write(REL_MIN, 8, frame.first[4])
    met = case.read(STATUS, frame.first[22])

    # At REL_MIN 8 the words of the underrun rows that are not used carry
    # reliabilities 1 to 7, one of them arrived in time, and the words used
    # are 0 or at least 8. No block sets REL_LOW.
    if with_rel_low(revision):
        t = next_sof(frame)
        frame35 = case.send_frame(t, 72, 24, 35)
        rels = (8, 0, 9, 15, 0, 12, 8, 10, 0,
                11, 13, 8, 0, 3, 2, 7, 1, 5,
                6, 1, 4, 3, 2, 7, 5, 1, 4)
        rows35 = floor_rows(72, 24, 35, rels)
        when = {(1, block): frame35.swap_edge(1) + 3 for block in range(5, 9)}
        when.update({(2, block): frame35.swap_edge(2) + 3 for block in range(9)})
        case.send_vectors(frame35, rows=rows35, when=when)
        unused = case.read(STATUS, frame35.flush_end() + 10)

    def verify(sim):
        check(cleared.expect == 0, "underrun: STATUS not clear")
        check(clear.handshake in (underrun_edge, underrun_edge + 1),
              f"underrun: clear at {clear.handshake}, underrun at {underrun_edge}")
        record = sim.records[4]
        sent = vector_rows(72, 24, 34)
        short = [(row, count) for row, count, _ in record.underruns]
        check(met.expect == UNDERRUN and short == [(0, 4), (1, 0)], f"underrun: short rows {short}")
        check(record.rows_used[2] == sent[2], "underrun: row 2 after an empty row")
        rest = [edge for edge, _, use in sim.transfers if use == "rest"]
        check(meet in rest, "underrun: last word of the rest not at swap 1")

        if with_rel_low(revision):
            record = sim.records[5]
            check(record.shadow[REL_MIN] == 8 and not record.rel_low_edges,
                  "underrun: REL_LOW set by the unused words")
            short = [(row, count) for row, count, _ in record.underruns]
            check(short == [(1, 5), (2, 0)], f"underrun: frame 35 short rows {short}")
            check(record.rows_used == {0: rows35[0], 1: rows35[1][:4] + [0] * 5, 2: [0] * 9},
                  "underrun: frame 35 vectors")
            check(rel_low_blocks(rows35[1:], 8) and not rel_low_blocks(rows35[:1], 8),
                  "underrun: frame 35 reliabilities")
            check(unused.expect == UNDERRUN and unused.mask & REL_LOW, "underrun: REL_LOW read")
    return case, verify


def case_odd_blocks(revision="A"):
    case = Case(case_name("odd_blocks", revision), revision)
    t = prologue(case, ctrl=1, width=24, height=16, hblank=40, duty=255, gain=48, noise=1, margin=0)
    sizes = [(24, 16), (72, 8), (24, 8), (72, 16), (24, 16), (168, 16)]
    for index, (width, height) in enumerate(sizes):
        frame = case.send_frame(t, width, height, 40 + index)
        when = {}
        if index == 2:
            when = {(0, 2): frame.swap_edge(0) + 4}
        if index == 4:
            when = {(1, block): frame.swap_edge(1) + 6 for block in (1, 2)}
        case.send_vectors(frame, when=when)
        if index + 1 < len(sizes):
            case.write(WIDTH, sizes[index + 1][0], frame.first[4])
            case.write(HEIGHT, sizes[index + 1][1], frame.first[4] + 40)
        t = next_sof(frame)
    return case, None


def case_reach(revision="A"):
    case = Case(case_name("reach", revision), revision)
    t = prologue(case, ctrl=1, width=96, height=16, hblank=40, duty=128, gain=255, noise=7, margin=0)
    reach = [(127, 0), (-127, 0), (0, 47), (0, -47), (127, 47), (-127, 47), (127, -47),
             (-127, -47), (128, 0), (0, 48), (-128, -48), (64, 24)]
    beyond = [(300, 0), (-300, 0), (0, 120), (0, -120), (200, 200), (-200, 200), (200, -200),
              (-200, -200), (511, -512), (-512, 511), (511, 1), (-3, -512)]
    for index in range(3):
        frame = case.send_frame(t, 96, 16, 50 + index)
        first = reach if index != 1 else beyond
        second = beyond if index != 1 else reach
        rows = [[vector_word(vx, vy, 15 - (i % 3)) for i, (vx, vy) in enumerate(first)],
                [vector_word(vx, vy, 15) for vx, vy in second]]
        if index == 2:
            rows = [row[::-1] for row in rows]
        when = {}
        for block in range(12):
            when[(0, block)] = frame.start + 2 + 7 * block
        case.send_vectors(frame, rows=rows, when=when)
        if index < 2:
            case.write(DUTY, (255, 128)[index], frame.first[3])
        t = next_sof(frame)
    case.write(MARGIN, 200, t - 300)

    # a wide margin lets the boost run into the output clamp at 0 and 1023
    frame = case.send_frame(t, 96, 16, 53)
    case.send_vectors(frame)
    return case, None


def case_reset_pix(revision="A"):
    case = Case(case_name("reset_pix", revision), revision)
    floor_setting = {"rel_min": 4} if with_rel_low(revision) else {}
    t = prologue(case, ctrl=1, width=48, height=16, hblank=40, duty=220, gain=40, noise=2, margin=1,
                 **floor_setting)
    rel_low = []

    # a normal frame with an underrun, so that STATUS holds a bit
    frame = case.send_frame(t, 48, 16, 60)
    edge = frame.swap_edge(1)
    case.send_vectors(frame, when={(1, block): edge + 2 for block in range(3, 6)})
    rel_low.append(case.read(STATUS, frame.first[14]))
    t = next_sof(frame)

    # reset in line 2 while row 1 waits on the link, vi_sof at E+2
    frame = case.send_frame(t, 48, 16, 61, lines=4)
    case.send_vectors(frame)
    low = frame.line_edge(2, 20)
    sof = frame.first[3] + 48 + 60
    high = sof - 2
    case.reset_pix(low, high)
    kept = case.read(WIDTH, low + 10)
    cleared = case.read(STATUS, low + 30)
    first_sof = sof
    frame = case.send_frame(sof, 48, 16, 62)
    case.send_vectors(frame)
    case.read(STATUS, sof + 200)
    t = next_sof(frame)

    # in step again
    frame = case.send_frame(t, 48, 16, 63)
    if with_rel_low(revision):
        # frame 62 discarded its words, those below REL_MIN included
        rel_low.append(case.read(STATUS, frame.first[1]))
    case.send_vectors(frame)
    t = next_sof(frame)

    # reset in the vertical blanking, vi_sof 11 counted idle edges later
    if with_rel_low(revision):
        rel_low.append(case.read(STATUS, frame.flush_end() + 14))
    low = t + 20
    high = low + 60
    case.reset_pix(low, high)
    if with_rel_low(revision):
        rel_low.append(case.read(STATUS, high + 4))
    sof = high + 2 + 10
    frame = case.send_frame(sof, 48, 16, 64)
    case.send_vectors(frame)
    t = next_sof(frame)
    frame = case.send_frame(t, 48, 16, 65)
    if with_rel_low(revision):
        rel_low.append(case.read(STATUS, frame.first[1]))
    case.send_vectors(frame)
    if with_rel_low(revision):
        rel_low.append(case.read(STATUS, frame.flush_end() + 10))

    def verify(sim):
        filtered = [rec.filtered for rec in sim.records]
        check(filtered == [True, True, False, True, False, True], f"reset_pix: filtered {filtered}")
        check(kept.expect == 48 and cleared.expect == 0, "reset_pix: register reads")
        held = [t for t in sim.transfers if t[0] == first_sof + 1]
        check(held and held[0][2] == "discard", "reset_pix: held word not taken at E+3")

        # REL_LOW: cleared by both resets, never set by the unfiltered frames
        if with_rel_low(revision):
            setting = [bool(rec.rel_low_edges) for rec in sim.records]
            check(setting == [True, False, False, True, False, True],
                  f"reset_pix: frames that set REL_LOW {setting}")
            for rec in (sim.records[2], sim.records[4]):
                rows = vector_rows(48, 16, rec.source.index)
                check(rel_low_blocks(rows, rec.shadow[REL_MIN]),
                      f"reset_pix: frame {rec.source.index} sent no word below REL_MIN")
            reads = [rel_low[0], cleared] + rel_low[1:]
            values = [read.expect & REL_LOW for read in reads]
            check(values == [REL_LOW, 0, 0, REL_LOW, 0, 0, REL_LOW],
                  f"reset_pix: REL_LOW reads {values}")
            check(all(read.mask & REL_LOW for read in reads), "reset_pix: REL_LOW masked")
    return case, verify


def case_reset_reg(revision="A"):
    case = Case(case_name("reset_reg", revision), revision)
    floor_setting = {"rel_min": 4} if with_rel_low(revision) else {}
    t = prologue(case, ctrl=1, width=48, height=16, hblank=40, duty=180, gain=40, noise=1, margin=3,
                 **floor_setting)

    frame = case.send_frame(t, 48, 16, 70)
    edge = frame.swap_edge(1)
    case.send_vectors(frame, when={(1, block): edge + 2 for block in range(1, 6)})
    t = next_sof(frame)

    # a write response and a read response due when rst_reg_n falls in mid-frame
    frame = case.send_frame(t, 48, 16, 71)
    case.send_vectors(frame)
    busy = frame.first[6] + 1 - frame.first[6] % 2
    lost_write = case.write(GAIN, 99, busy, delay=6, pair=True)
    lost_read = case.read(DUTY, busy, delay=6)
    first_high = busy + 50
    case.reset_reg(busy + 10, first_high)

    # the first clk_reg edge out of reset is first_high + 5
    first = case.read(CTRL, first_high + 5)
    defaults = [case.read(addr, first_high + 5)
                for addr in (WIDTH, GAIN, DUTY, NOISE, MARGIN, HBLANK)]
    kept = case.read(STATUS, first_high + 5)
    if with_rel_low(revision):
        # The rest of frame 71 keeps the shadow REL_MIN of 4 and sets REL_LOW
        # again after this clear.
        rel_min_default = case.read(REL_MIN, first_high + 5)
        refloor = case.write(STATUS, REL_LOW, first_high + 5)
    case.program(first_high + 80, ctrl=1, width=48, height=16, hblank=40)
    t = next_sof(frame)

    # this frame loads the reset values of GAIN, DUTY, NOISE and MARGIN
    frame = case.send_frame(t, 48, 16, 72)
    if with_rel_low(revision):
        before = case.read(STATUS, frame.first[2])
    case.send_vectors(frame)
    t = next_sof(frame)

    # a read already valid one clk_reg edge before the first edge out of reset
    low = t - 300
    low += 1 - low % 2
    second_high = low + 40
    case.reset_reg(low, second_high)
    early = case.read(HEIGHT, second_high + 1)
    if with_rel_low(revision):
        after = case.read(STATUS, second_high + 1)
    case.program(second_high + 40, gain=24, width=48, height=16, hblank=40, ctrl=1)
    frame = case.send_frame(t, 48, 16, 73)
    case.send_vectors(frame)

    def verify(sim):
        check(lost_write.cut and lost_read.cut, "reset_reg: responses not cut")
        check(lost_write.handshake is not None, "reset_reg: lost write never took effect")
        check(sum(access.cut for access in sim.case.accesses) == 2, "reset_reg: cut count")
        check(first.start == first_high + 5 and first.handshake == first_high + 7,
              f"reset_reg: first access {first.start} {first.handshake}")
        check(first.expect == 0, "reset_reg: CTRL not at reset value")
        check([read.expect for read in defaults] == [3840, 16, 255, 2, 0, 560],
              "reset_reg: register defaults")
        check(kept.expect & ~REL_LOW == UNDERRUN, "reset_reg: STATUS lost its bit")
        check(early.start == second_high + 3 and early.handshake == second_high + 7,
              f"reset_reg: early read {early.start} {early.handshake}")
        check(early.expect == 2160, "reset_reg: HEIGHT not at reset value")
        shadow = sim.records[2].shadow
        check((shadow[GAIN], shadow[DUTY], shadow[NOISE], shadow[MARGIN]) == (16, 255, 2, 0),
              "reset_reg: shadow after reset")
        check(sim.records[3].shadow[GAIN] == 24, "reset_reg: last frame GAIN")

        # REL_LOW stays through both resets, and frame 71 keeps its REL_MIN
        if with_rel_low(revision):
            levels = [rec.shadow[REL_MIN] for rec in sim.records]
            check(levels == [4, 4, 0, 0] and rel_min_default.expect == 0,
                  f"reset_reg: REL_MIN {levels}, {rel_min_default.expect} after reset")
            sets = sim.records[1].rel_low_edges
            check(min(sets) < busy + 10 and max(sets) > refloor.handshake and
                  not [e for e in sets if refloor.handshake - 1 <= e <= refloor.handshake],
                  f"reset_reg: clear at {refloor.handshake}, frame 71 sets {sets}")
            check(not sim.records[2].rel_low_edges and not sim.records[3].rel_low_edges,
                  "reset_reg: REL_LOW set after the defaults")
            check(all(read.expect == UNDERRUN | REL_LOW and read.mask & REL_LOW
                      for read in (before, after)), "reset_reg: REL_LOW reads")
            check(before.handshake < low < after.handshake, "reset_reg: reads around the reset")
    return case, verify


def reg_midframe_accesses(case):
    # The reads, DECERR checks and aliases follow the register map of the case.
    fields = case.field_mask
    listed = sorted(fields)
    past_end = listed[-1] + 4   # 0x030 in revision C

    case.reset_pix(0, 64)
    case.reset_reg(0, 17)
    case.read(INFO, 20)
    for addr in (ID, CTRL, WIDTH, HEIGHT, HBLANK, DUTY, GAIN, NOISE, MARGIN, STATUS):
        case.read(addr, 20)
    rel_min_default = case.read(REL_MIN, 20) if REL_MIN in fields else None
    case.program(120, ctrl=1, width=48, height=16, hblank=40, duty=200, gain=24, noise=2, margin=0)
    t = 260

    # frame 0: GAIN written in mid-frame applies from frame 1
    frame0 = case.send_frame(t, 48, 16, 80)
    case.send_vectors(frame0)
    case.write(GAIN, 60, frame0.first[6])
    case.read(GAIN, frame0.first[6] + 20)
    t = next_sof(frame0)
    t += 1 - t % 2

    # frame 1: row 1 one word short, then writes around the frame start edge of frame 2
    frame1 = case.send_frame(t, 48, 16, 81)
    edge = frame1.swap_edge(1)
    case.send_vectors(frame1, when={(1, 5): edge + 4})
    t2 = next_sof(frame1)
    t2 += 1 - t2 % 2
    start2 = t2 + 1
    noise = case.write(NOISE, 0, start2 - 8)
    duty = case.write(DUTY, 100, start2 - 2, pair=True)
    duty_read = case.read(DUTY, start2 - 2)

    # frame 2: address before data, data before address, strobes, decode
    frame2 = case.send_frame(t2, 48, 16, 82)
    case.send_vectors(frame2)
    at = frame2.first[4]
    case.write(MARGIN, 5, at, mode=1)
    case.read(MARGIN, at)
    case.write(NOISE, 4, at, mode=2, delay=3)
    case.read(NOISE, at, delay=2)
    case.write(MARGIN, 0xFFFFFFFF, at, strobe=0x2)
    case.read(MARGIN, at)
    case.write(MARGIN, 0x00000007, at, strobe=0x1)
    case.read(MARGIN, at)
    case.write(MARGIN, 0, at, strobe=0x3)
    case.write(CTRL, 0xFFFFFFFF, at)
    case.read(CTRL, at)
    case.write(ID, 0, at)
    case.write(INFO, 0xFFFFFFFF, at)
    case.read(ID, at)
    case.read(INFO, at)
    case.read(0x00E, at)
    case.write(0x01F, 52, at)
    case.read(GAIN, at)
    case.write(past_end, 0x1F, at)
    case.write(0x800, 0x1F, at)
    case.read(past_end, at)
    case.read(0x100, at)
    case.read(0xFFC, at, delay=1)

    # Unlisted addresses one bit away from a register. They are read while every
    # register, STATUS included, holds a nonzero value and MARGIN all ones, so a
    # decode that lets an alias through shows in the data as well as in the
    # response. The writes carry what would change the register they alias.
    # Where the map holds REL_MIN, it is set to all ones here as well.
    at = frame2.first[8]
    case.write(MARGIN, 0x3FF, at)
    rel_min_ones = case.write(REL_MIN, 0xF, at) if REL_MIN in fields else None
    aliases = [(addr ^ (1 << bit), addr) for addr in listed for bit in range(2, 12)
               if addr ^ (1 << bit) not in fields]
    alias_reads = [case.read(alias, at) for alias, _ in aliases]
    alias_writes = [case.write(alias, 0x1F if addr == STATUS else 0, at) for alias, addr in aliases]
    readback = [case.read(addr, at) for addr in listed]

    # STATUS: strobe off and zero written leave the bit, a real clear removes it
    at = frame2.first[10]
    held = case.read(STATUS, at)
    case.write(STATUS, UNDERRUN, at, strobe=0)
    case.write(STATUS, 0, at)
    still = case.read(STATUS, at)
    case.write(STATUS, UNDERRUN, at + 60)
    gone = case.read(STATUS, at + 60)
    t = next_sof(frame2)

    frame3 = case.send_frame(t, 48, 16, 83)
    case.send_vectors(frame3)

    name = case.name

    def verify(sim):
        check(duty.handshake == start2, f"{name}: DUTY write at {duty.handshake}, "
                                        f"frame start {start2}")
        check(duty_read.handshake == start2, f"{name}: DUTY read not at the frame start")
        check(duty_read.expect == 200, f"{name}: DUTY read not the old value")
        check(noise.handshake < start2, f"{name}: NOISE write late")
        shadows = [rec.shadow for rec in sim.records]
        check(shadows[0][GAIN] == 24 and shadows[1][GAIN] == 60, f"{name}: GAIN shadow")
        check(shadows[2][DUTY] == 200 and shadows[3][DUTY] == 100, f"{name}: DUTY shadow")
        check(shadows[2][NOISE] == 0 and shadows[3][NOISE] == 4, f"{name}: NOISE shadow")
        check((held.expect, still.expect, gone.expect) == (UNDERRUN, UNDERRUN, 0),
              f"{name}: STATUS reads")
        check(held.mask & still.mask & gone.mask & UNDERRUN, f"{name}: STATUS masked")
        check(all(access.resp == DECERR and access.expect == 0 for access in alias_reads),
              f"{name}: alias read answered")
        check(all(access.resp == DECERR for access in alias_writes), f"{name}: alias write answered")
        values = [access.expect for access in readback[2:]]
        want = [1, 48, 16, 40, 100, 52, 4, 0x3FF, UNDERRUN]
        if REL_MIN in fields:
            want.append(0xF)
        check(values == want, f"{name}: registers after aliases {values}")
        check(all(value != 0 for value in values), f"{name}: a register at 0 during the aliases")
        check(readback[listed.index(STATUS)].mask & UNDERRUN,
              f"{name}: STATUS masked after aliases")
        if REL_MIN in fields:
            check(past_end not in fields and past_end == 0x030,
                  f"{name}: DECERR address {past_end:#05x}")
            check(rel_min_default.expect == 0 and rel_min_default.resp == OKAY,
                  f"{name}: REL_MIN after reset")
            check(all(rec.shadow[REL_MIN] == 0 for rec in sim.records[:3]) and
                  shadows[3][REL_MIN] == 0xF, f"{name}: REL_MIN shadow of frames 0 to 3")
            record2 = sim.records[2]
            check(record2.start < rel_min_ones.handshake < record2.first[-1],
                  f"{name}: REL_MIN write at {rel_min_ones.handshake} not inside frame 2")
            check(all(alias != REL_MIN for alias, _ in aliases),
                  f"{name}: REL_MIN taken as an alias")

    return frame3, verify


def case_reg_midframe(revision="A"):
    case = Case(case_name("reg_midframe", revision), revision)
    _, verify = reg_midframe_accesses(case)
    return case, verify


def rel_min_rows(width, height, index):
    # Motion as in vector_rows, reliabilities 0 to 15 in raster order
    blocks = width // 8
    rows = []
    for row in range(height // 8):
        words = []
        for block in range(blocks):
            vx = (block * 29 + row * 53 + index * 17) % 161 - 80
            vy = (block * 13 + row * 31 + index * 7) % 61 - 30
            rel = (row * blocks + block + 5 * index) % 16
            words.append(vector_word(vx, vy, rel))
        rows.append(words)
    return rows


def floor_rows(width, height, index, rels):
    # Motion as in vector_rows, reliabilities taken from rels in raster order
    rows = vector_rows(width, height, index)
    blocks = width // 8
    return [[(word & 0xFFFFF) | rels[(row * blocks + block) % len(rels)] << 20
             for block, word in enumerate(words)] for row, words in enumerate(rows)]


def rel_low_edges(frame, rows, level):
    # Edges at which the blocks of a frame set REL_LOW, with every word used
    height = frame.height
    edges = []
    for y in range(height):
        if y <= height - 4:
            step0 = frame.first[y + 3]
        else:
            step0 = frame.first[height - 1] + (y - (height - 4)) * frame.period()
        edges += [step0 + 8 * block + REL_LOW_DELAY
                  for _, block in rel_low_blocks([rows[y // 8]], level)]
    return edges


def next_even(edge):
    return edge + edge % 2


def case_rel_min(revision="C"):
    # Revision C runs this case in place of reg_midframe, which it repeats first.
    case = Case(case_name("rel_min", revision), revision)
    frame3, midframe_verify = reg_midframe_accesses(case)

    # frames 4 to 8 set up during frame 3
    at = frame3.first[4]
    zero = case.program(at, width=96, gain=64, margin=2, rel_min=0)[-1]
    t = next_sof(frame3)
    width, height = 96, 16

    def send_rel_min_frame(index):
        frame = case.send_frame(t, width, height, index)
        case.send_vectors(frame, rows=rel_min_rows(width, height, index))
        return frame

    # frame 4 at REL_MIN 0, upper bits and strobes
    frame4 = send_rel_min_frame(120)
    floor = []
    if with_rel_low(revision):
        # Frame 3 ran at REL_MIN 15. Writes with the strobe off, of 0 and of the
        # other bits leave REL_LOW, and a 1 in bit 5 clears it.
        at = frame3.flush_end() + 14
        floor.append(case.read(STATUS, at))
        case.write(STATUS, REL_LOW, at, strobe=0)
        case.write(STATUS, 0, at)
        case.write(STATUS, 0x1F, at)
        floor.append(case.read(STATUS, at))
        case.write(STATUS, REL_LOW, at)
        floor.append(case.read(STATUS, at))
    at = frame4.first[3]
    reads = [case.read(REL_MIN, at)]
    case.write(REL_MIN, 0xFFFFFFFA, at)
    reads.append(case.read(REL_MIN, at))
    case.write(REL_MIN, 0xFFFFFFF5, at, strobe=0xE)
    reads.append(case.read(REL_MIN, at))
    case.write(REL_MIN, 0xFFFFFF05, at, strobe=0x0)
    reads.append(case.read(REL_MIN, at))
    case.write(REL_MIN, 0xFFFFFFF1, at, strobe=0x1)
    reads.append(case.read(REL_MIN, at))
    t = next_sof(frame4)

    # frame 5 at REL_MIN 1
    frame5 = send_rel_min_frame(121)
    if with_rel_low(revision):
        floor.append(case.read(STATUS, frame5.first[1]))
    six = case.write(REL_MIN, 6, frame5.first[3])
    reads.append(case.read(REL_MIN, frame5.first[3]))
    t = next_sof(frame5)

    # frame 6 at REL_MIN 6
    frame6 = send_rel_min_frame(122)
    if with_rel_low(revision):
        floor.append(case.read(STATUS, frame6.first[1]))
    nine = case.write(REL_MIN, 9, frame6.first[3])
    reads.append(case.read(REL_MIN, frame6.first[3]))
    t = next_sof(frame6)

    # frame 7 at REL_MIN 9. Its start edge is placed on a clk_reg edge, which
    # is where the write of 15 and a read of REL_MIN have their handshakes.
    t += 1 - t % 2
    start7 = t + 1
    frame7 = send_rel_min_frame(123)
    fifteen = case.write(REL_MIN, 15, start7 - 2, pair=True)
    edge_read = case.read(REL_MIN, start7 - 2)
    t = next_sof(frame7)

    # frame 8 at REL_MIN 15
    frame8 = send_rel_min_frame(124)
    final = case.read(REL_MIN, frame8.first[4])
    sent = {frame.index: rel_min_rows(width, height, frame.index)
            for frame in (frame4, frame5, frame6, frame7, frame8)}
    if with_rel_low(revision):
        case.program(frame8.first[6], width=48, height=8, rel_min=5)
        floor_verify = rel_low_frames(case, frame8, sent[124], next_sof(frame8))

    def verify(sim):
        midframe_verify(sim)
        records = sim.records
        check(len(records) == (13 if with_rel_low(revision) else 9) and
              all(rec.filtered for rec in records), "rel_min: frames")
        levels = [rec.shadow[REL_MIN] for rec in records[3:9]]
        check(levels == [15, 0, 1, 6, 9, 15], f"rel_min: REL_MIN shadows {levels}")
        values = [read.expect for read in reads]
        check(values == [0, 0xA, 0xA, 0xA, 1, 6, 9], f"rel_min: REL_MIN reads {values}")
        check(all(read.resp == OKAY for read in reads + [edge_read, final]), "rel_min: responses")
        check(edge_read.expect == 9 and final.expect == 15, "rel_min: REL_MIN at frame 7 and 8")
        check(fifteen.handshake == start7 and edge_read.handshake == start7 == records[7].start,
              f"rel_min: write at {fifteen.handshake}, frame start {start7}")
        for access, rec in ((zero, records[3]), (six, records[5]), (nine, records[6])):
            check(rec.start + 2 < access.handshake < rec.first[-1],
                  f"rel_min: write at {access.handshake} not inside frame {rec.source.index}")

        # every bit of REL_MIN toggled
        for bit in range(4):
            check({level >> bit & 1 for level in levels} == {0, 1}, f"rel_min: bit {bit}")

        for rec in records[4:9]:
            check_rel_min_frame(rec, sent[rec.source.index])

        if with_rel_low(revision):
            setting = [bool(rec.rel_low_edges) for rec in records[:9]]
            check(setting == [False] * 3 + [True, False, False, True, True, True],
                  f"rel_min: frames that set REL_LOW {setting}")
            values = [read.expect & REL_LOW for read in floor]
            check(values == [REL_LOW, REL_LOW, 0, 0, 0], f"rel_min: REL_LOW reads {values}")
            check(all(read.mask & REL_LOW for read in floor), "rel_min: REL_LOW masked")
            floor_verify(sim)
    return case, verify


def rel_low_frames(case, frame8, rows8, t):
    # Four frames of 48 x 8 after frame 8 of rel_min, on the map of revision E
    reads = []

    def read_status(at):
        access = case.read(STATUS, at)
        reads.append(access)
        return access

    # frame 8 ran at REL_MIN 15, and a clear two or three edges after its last
    # block still removes the bit
    last8 = max(rel_low_edges(frame8, rows8, 15))
    late_clear = case.write(STATUS, REL_LOW, next_even(last8 + 2) - 2)

    # frame 9 at REL_MIN 5 sets nothing: reliabilities 0 and from 5 up, and a
    # word of 3 that arrives in time but is not used, since its row underruns
    # by one word. REL_MIN 6 written in mid-frame acts from frame 10.
    frame9 = case.send_frame(t, 48, 8, 125)
    rows9 = floor_rows(48, 8, 125, (5, 0, 9, 5, 3, 2))
    case.send_vectors(frame9, rows=rows9, when={(0, 5): frame9.swap_edge(0) + 3})
    read_status(frame9.first[1])
    case.write(REL_MIN, 6, frame9.first[3])

    # frame 10 at REL_MIN 6 sets REL_LOW with reliability 5. REL_MIN 5 written
    # at its frame start edge acts from frame 11.
    t = next_sof(frame9)
    t += 1 - t % 2
    start10 = t + 1
    frame10 = case.send_frame(t, 48, 8, 126)
    rows = floor_rows(48, 8, 126, (5, 0, 9, 5, 15, 5))
    case.send_vectors(frame10, rows=rows)
    at_start = case.write(REL_MIN, 5, start10 - 2)
    read_status(frame10.first[1])

    # a clear at the edge of the last block that sets the bit leaves it set
    last10 = max(rel_low_edges(frame10, rows, 6))
    check(last10 % 2 == 0, f"{case.name}: frame 10 sets REL_LOW at an odd edge {last10}")
    at_set = case.write(STATUS, REL_LOW, last10 - 2)
    read_status(last10 + 16)
    case.write(STATUS, 0x3F, last10 + 40)
    read_status(last10 + 40)

    # frame 11 at REL_MIN 5 sets nothing. CTRL.ENABLE 0 and REL_MIN 6 are
    # written in mid-frame.
    t = next_sof(frame10)
    frame11 = case.send_frame(t, 48, 8, 127)
    case.send_vectors(frame11, rows=floor_rows(48, 8, 127, (5, 0, 9, 5, 15, 5)))
    case.program(frame11.first[3], ctrl=0, rel_min=6)

    # frame 12 unfiltered by CTRL.ENABLE 0 still sets REL_LOW
    t = next_sof(frame11)
    frame12 = case.send_frame(t, 48, 8, 128)
    rows = floor_rows(48, 8, 128, (5, 0, 9, 5, 15, 5))
    case.send_vectors(frame12, rows=rows)
    read_status(frame12.first[1])
    last12 = max(rel_low_edges(frame12, rows, 6))
    read_status(last12 + 17)
    case.write(STATUS, REL_LOW, last12 + 40)
    read_status(last12 + 40)

    name = case.name

    def verify(sim):
        records = sim.records[9:]
        shadows = [(rec.shadow[REL_MIN], rec.shadow[CTRL]) for rec in records]
        check(shadows == [(5, 1), (6, 1), (5, 1), (6, 0)], f"{name}: frames 9 to 12 {shadows}")
        check(at_start.handshake == start10 == records[1].start,
              f"{name}: REL_MIN write at {at_start.handshake}, frame start {start10}")
        check(records[0].underruns == [(0, 5, frame9.swap_edge(0))], f"{name}: frame 9 underrun")
        setting = [bool(rec.rel_low_edges) for rec in records]
        check(setting == [False, True, False, True], f"{name}: frames 9 to 12 setting {setting}")
        check(max(sim.records[8].rel_low_edges) == last8 and
              max(records[1].rel_low_edges) == last10 and
              max(records[3].rel_low_edges) == last12, f"{name}: last REL_LOW edges")

        # where each clear meets the last set
        for access, offset in ((late_clear, (2, 3)), (at_set, (0,))):
            last = max(edge for edge in sim.rel_low_sets if edge <= access.handshake + 2)
            check(access.handshake - last in offset,
                  f"{name}: clear at {access.handshake}, REL_LOW set at {last}")

        values = [read.expect & REL_LOW for read in reads]
        want = [0, 0, REL_LOW, 0, 0, REL_LOW, 0]
        check(values == want, f"{name}: REL_LOW reads {values}, want {want}")
        check(all(read.mask & REL_LOW for read in reads), f"{name}: REL_LOW masked")
    return verify


def check_rel_min_frame(rec, sent):
    # Every reliability must occur, and blocks on both sides of REL_MIN, those
    # at REL_MIN and REL_MIN - 1 included, must show in the output.
    shadow = rec.shadow
    level = shadow[REL_MIN]
    index = rec.source.index
    check(rec.rows_used == dict(enumerate(sent)) and not rec.underruns,
          f"rel_min: frame {index} vectors")
    check(shadow[CTRL] & 1 and shadow[GAIN] > 0, f"rel_min: frame {index} not filtered")
    regs = Registers(enable=1, width=rec.width, height=rec.height, hblank=shadow[HBLANK],
                     duty=shadow[DUTY], gain=shadow[GAIN], noise_shift=shadow[NOISE],
                     margin=shadow[MARGIN], rel_min=level)
    luma = rec.source.luma
    out, _ = filter_frame(luma, rec.source.chroma, sent, regs, taps=TAPS)
    regs.rel_min = 0
    full, _ = filter_frame(luma, rec.source.chroma, sent, regs, taps=TAPS)
    changed = {}
    dropped = {}
    for y in range(rec.height):
        for x in range(rec.width):
            rel = (sent[y // 8][x // 8] >> 20) & 0xF
            changed[rel] = changed.get(rel, 0) + (out[y][x] != luma[y][x])
            dropped[rel] = dropped.get(rel, 0) + (out[y][x] != full[y][x])
    check(sorted(changed) == list(range(16)), f"rel_min: frame {index} reliabilities")
    for rel in range(16):
        if rel < level:
            check(changed[rel] == 0, f"rel_min: frame {index} rel {rel} filtered")
            check(rel == 0 or dropped[rel] > 0, f"rel_min: frame {index} rel {rel} shows nothing")
        else:
            check(dropped[rel] == 0, f"rel_min: frame {index} rel {rel} dropped")
            check(rel == 0 or changed[rel] > 0, f"rel_min: frame {index} rel {rel} unchanged")
    passed = sum(changed[rel] == 0 for rel in range(16))
    check(0 < passed < 16, f"rel_min: frame {index} filtered and unfiltered blocks")
    if level > 0:
        check(changed[level] > 0 and (level == 1 or dropped[level - 1] > 0),
              f"rel_min: frame {index} boundary not visible")


def case_errors(revision="A"):
    case = Case(case_name("errors", revision), revision)
    t = prologue(case, ctrl=1, width=48, height=16, hblank=48, duty=240, gain=36, noise=2, margin=1)
    gap = 48
    reads = []

    def frame(index, **faults):
        return case.send_frame(t, 48, 16, 90 + index, gap=gap, **faults)

    def status_check(bits, at, clear=None):
        reads.append(case.read(STATUS, at))
        case.write(STATUS, bits if clear is None else clear, at + 20)

    f = frame(0)
    case.send_vectors(f)
    t = next_sof(f)

    # LINE_LENGTH three ways, each followed by a frame that recovers
    f = frame(1, eol_early=(5, 30))
    case.send_vectors(f)
    status_check(LINE_LENGTH, f.first[9])
    t = next_sof(f)

    f = frame(2)
    case.send_vectors(f)
    t = next_sof(f)

    f = frame(3, no_eol=4)
    case.send_vectors(f)
    status_check(LINE_LENGTH, f.first[9])
    t = next_sof(f)

    # row 1 holds three words when the line breaks, and its rest comes out of step
    f = frame(4, hole=(7, 10))
    late = f.first[7] + 40
    case.send_vectors(f, when={(1, block): late for block in range(3, 6)})
    status_check(LINE_LENGTH, f.first[11])
    t = next_sof(f)

    # HBLANK 48: a blanking of 44 fails, on an even edge where a STATUS clear lands
    short = gap - 4 if t % 2 == 0 else gap - 5
    f = frame(5, gaps={6: short})
    error_edge = f.first[6]
    case.send_vectors(f)
    clash = case.write(STATUS, HBLANK_ERROR, error_edge - 2)
    status_check(HBLANK_ERROR, f.first[11])
    t = next_sof(f)

    # FRAME_LENGTH by a line past the last
    f = frame(6, extra_lines=1)
    case.send_vectors(f)
    status_check(FRAME_LENGTH, f.first[15] + 300)
    t = f.end + 600

    # FRAME_LENGTH by an early vi_sof after 9 lines, the converter still busy
    f = frame(7, lines=9)
    sof = f.end + gap + 1 + 30
    case.send_vectors(f, when={(1, block): sof - 12 for block in range(6)})
    t = sof
    f = frame(8)
    case.send_vectors(f, start=f.start + 400)
    status_check(FRAME_LENGTH, f.first[1], clear=0x1F)
    case.write(STATUS, 0x1F, f.first[15])
    t = next_sof(f)

    # FLUSH: vi_sof 20 clocks before the flush ends, a late rest still on the link
    f = frame(9)
    sof = f.flush_end() - 20
    edge = f.swap_edge(1)
    when = {(1, block): edge + 2 for block in range(2, 4)}
    when.update({(1, block): sof - 8 for block in range(4, 6)})
    case.send_vectors(f, when=when)
    t = sof
    f = frame(10)
    case.send_vectors(f, start=f.start + 300)
    status_check(FLUSH | UNDERRUN, f.first[1], clear=0x1F)
    case.write(STATUS, 0x1F, f.first[15])
    t = next_sof(f)

    f = frame(11)
    case.send_vectors(f)
    reads.append(case.read(STATUS, f.first[12]))
    t = next_sof(f)

    # vi_eol on the vi_sof pixel, no word on the link, then a frame in step
    f = frame(12, lines=1, eol_early=(0, 0))
    status_check(LINE_LENGTH, f.start + 300)
    t = f.start + 400
    f = frame(13)
    case.send_vectors(f)
    t = next_sof(f)

    # LINE_LENGTH while the last four words of row 1 are taken
    f = frame(14, hole=(5, 20))
    break_edge = f.first[5] + 20
    case.send_vectors(f, when={(1, block): break_edge for block in range(2, 6)})
    status_check(LINE_LENGTH, f.first[11])
    t = next_sof(f)
    f = frame(15)
    case.send_vectors(f)

    # REL_MIN 6 and one block row from frame 16, whose reliability 5 sets
    # REL_LOW. A clear in the clk_pix period after the last block sets it
    # removes the bit, since its setting edge is the one at which STATUS
    # shows it.
    if with_rel_low(revision):
        case.program(f.first[4], height=8, rel_min=6)
        t = next_sof(f)
        t += t % 2
        f16 = case.send_frame(t, 48, 8, 106, gap=gap)
        rows = floor_rows(48, 8, 106, (5, 0, 9, 5, 15, 5))
        case.send_vectors(f16, rows=rows)
        edges = sorted(rel_low_edges(f16, rows, 6))
        last = edges[-1]
        check(last % 2 == 1, f"errors: frame 16 sets REL_LOW at an even edge {last}")
        set_before = case.read(STATUS, edges[-4] + 16)
        after_set = case.write(STATUS, REL_LOW, last - 1)
        cleared_after = case.read(STATUS, last + 17)

    def verify(sim):
        got = [read.expect for read in reads]
        want = [LINE_LENGTH, LINE_LENGTH, LINE_LENGTH, HBLANK_ERROR, FRAME_LENGTH,
                FRAME_LENGTH, FLUSH | UNDERRUN, 0, LINE_LENGTH, LINE_LENGTH]
        check(got == want, f"errors: STATUS reads {got}, want {want}")
        masks = [read.mask & 0x1F for read in reads]
        check(masks == [0x1F] * 10, f"errors: STATUS masks {masks}")
        check(clash.handshake == error_edge, f"errors: clear at {clash.handshake}, "
                                             f"error at {error_edge}")
        filtered = [rec.filtered for rec in sim.records]
        want = [True] * 8 + [False, True, False, True, False, True, True, True]
        if with_rel_low(revision):
            want.append(True)
        check(filtered == want, f"errors: filtered {filtered}")

        if with_rel_low(revision):
            check(not any(rec.rel_low_edges for rec in sim.records[:-1]) and
                  max(sim.records[-1].rel_low_edges) == last, "errors: REL_LOW sets")
            check(after_set.handshake == last + 1 and
                  max(e for e in sim.rel_low_sets if e <= last + 3) == last,
                  f"errors: clear at {after_set.handshake}, REL_LOW set at {last}")
            check(set_before.expect & REL_LOW and set_before.mask & REL_LOW and
                  not cleared_after.expect & REL_LOW and cleared_after.mask & REL_LOW,
                  "errors: REL_LOW reads")
    return case, verify


def case_swap_edges(revision="A"):
    case = Case(case_name("swap_edges", revision), revision)
    t = prologue(case, ctrl=1, width=48, height=16, hblank=40, duty=250, gain=32, noise=2, margin=0)

    # last word of rows 0 and 1 transferred at the swap edges themselves
    f0 = case.send_frame(t, 48, 16, 100)
    when = {(0, 5): f0.swap_edge(0), (1, 5): f0.swap_edge(1)}
    case.send_vectors(f0, when=when)
    clean = case.read(STATUS, f0.first[14])
    t = next_sof(f0)

    # the same word one edge after swap 0 is late
    f1 = case.send_frame(t, 48, 16, 101)
    case.send_vectors(f1, when={(0, 5): f1.swap_edge(0) + 1})
    late = case.read(STATUS, f1.first[14])
    case.write(STATUS, UNDERRUN, f1.first[14] + 20)
    t = next_sof(f1)
    case.write(HEIGHT, 8, t - 300)

    # one block row: swap 0 only, first word presented at the frame start edge
    f2 = case.send_frame(t, 48, 8, 102)
    case.send_vectors(f2, start=f2.start + 1, when={(0, 5): f2.swap_edge(0)})
    single = case.read(STATUS, f2.flush_end() + 10)
    t = next_sof(f2)

    # a short line takes the link out of step
    f3 = case.send_frame(t, 48, 8, 103, eol_early=(4, 20))
    case.send_vectors(f3)
    case.write(HEIGHT, 16, f3.first[6])
    case.write(STATUS, 0x1F, f3.first[6] + 200)
    t = f3.end + 400

    # back in step: the word at the frame start edge is word 0 of row 0
    f4 = case.send_frame(t, 48, 16, 104)
    case.send_vectors(f4, start=f4.start + 1)
    t = next_sof(f4)
    case.write(HEIGHT, 24, t - 300)
    case.write(STATUS, 0x1F, t - 200)

    # frame 4 owes no late rest, so mv_ready is low at this frame start edge
    f5 = case.send_frame(t, 48, 24, 105)
    case.send_vectors(f5, when={(2, 5): f5.swap_edge(2)})
    if with_rel_low(revision):
        case.program(f5.first[4], height=16, rel_min=2)
    final = case.read(STATUS, f5.flush_end() + 10)

    # At REL_MIN 2 only the word at swap 0, of reliability 1, sets REL_LOW. It
    # counts for row 0 and sets the bit on the lines of that row.
    if with_rel_low(revision):
        t = next_sof(f5)
        f6 = case.send_frame(t, 48, 16, 106)
        rows6 = floor_rows(48, 16, 106, (2, 9, 15, 4, 7, 1, 12, 3, 2, 14, 6, 10))
        swap0 = f6.swap_edge(0)
        case.send_vectors(f6, rows=rows6, when={(0, 5): swap0, (1, 5): f6.swap_edge(1)})
        before = case.read(STATUS, f6.first[2])
        after = case.read(STATUS, f6.flush_end() + 10)

    def verify(sim):
        check(clean.expect == 0, "swap_edges: underrun with words at the swap edges")
        check(late.expect == UNDERRUN, "swap_edges: no underrun with a late word")
        check(single.expect == 0, "swap_edges: underrun in a one-row frame")
        check(final.expect == 0, "swap_edges: underrun in the last row")
        recs = sim.records
        for rec, height in ((recs[4], 16), (recs[5], 24)):
            sent = vector_rows(48, height, rec.source.index)
            check(rec.filtered and rec.rows_used == dict(enumerate(sent)) and not rec.underruns,
                  f"swap_edges: frame {rec.source.index} vectors")
        at_start = [[use for edge, _, use in sim.transfers if edge == rec.start]
                    for rec in recs[4:6]]
        check(at_start == [["row 0"], []],
              f"swap_edges: words at the start edges of frames 4 and 5 {at_start}")

        if with_rel_low(revision):
            rec = recs[6]
            check(rec.filtered and rec.rows_used == dict(enumerate(rows6)) and not rec.underruns,
                  "swap_edges: frame 6 vectors")
            check(rel_low_blocks(rows6, 2) == [(0, 5)], "swap_edges: frame 6 reliabilities")
            check(len(rec.rel_low_edges) == 8 and
                  [use for edge, _, use in sim.transfers if edge == swap0] == ["row 0"],
                  "swap_edges: word at swap 0")
            check((before.expect, after.expect) == (0, REL_LOW) and
                  before.mask & after.mask & REL_LOW, "swap_edges: REL_LOW reads")
    return case, verify


def case_full_width(revision="A"):
    case = Case(case_name("full_width", revision), revision)
    t = prologue(case, ctrl=1, width=3840, height=16, hblank=0, duty=220, gain=40, noise=2, margin=2)

    # rows of 480 blocks, row 0 short by 123 (357 arrived, 356 used), row 1 complete
    frame = case.send_frame(t, 3840, 16, 110, gap=40)
    edge = frame.swap_edge(0)
    case.send_vectors(frame, when={(0, block): edge + 3 for block in range(357, 480)})
    flagged = case.read(STATUS, frame.first[4])
    case.write(STATUS, UNDERRUN, frame.first[4] + 100)
    clean = case.read(STATUS, frame.first[15])

    def verify(sim):
        check(flagged.expect == UNDERRUN and clean.expect == 0, "full_width: STATUS reads")
        record = sim.records[0]
        sent = vector_rows(3840, 16, 110)
        check(record.filtered and record.underruns == [(0, 357, edge)], "full_width: underrun")
        check(record.rows_used[0] == sent[0][:356] + [0] * 124, "full_width: row 0")
        check(record.rows_used[1] == sent[1], "full_width: row 1 not aligned")
    return case, verify


def case_sof_word(revision="A"):
    case = Case(case_name("sof_word", revision), revision)
    t = prologue(case, ctrl=1, width=48, height=16, hblank=40, duty=235, gain=38, noise=2, margin=1)
    reads = []

    # The converter keeps mv_valid low for 200 clocks before every vi_sof,
    # counted from the end of a reset, and raises word 0 right after the
    # vi_sof edge. The other words follow at once, each held until taken.
    quiet = 200

    def send(start, width, index, rows=None, **faults):
        frame = case.send_frame(start, width, 16, 140 + index, **faults)
        case.send_vectors(frame, rows=rows, start=frame.start + 1)
        return frame

    def read_clean(frame):
        reads.append(case.read(STATUS, frame.flush_end() + 10))
        return next_sof(frame)

    # after power-up
    t = max(t, 64 + quiet + 8)
    for index in range(3):
        t = read_clean(send(t, 48, index))

    # after a pixel-domain reset in the vertical blanking
    low = t + 20
    high = low + 60
    case.reset_pix(low, high)
    t = high + quiet + 8
    for index in range(3, 6):
        t = read_clean(send(t, 48, index))

    # vi_valid low inside line 5
    broken = send(t, 48, 6, hole=(5, 20))
    error_edge = broken.first[5] + 20
    error_read = case.read(STATUS, broken.first[9])
    case.write(STATUS, 0x1F, broken.first[9] + 20)
    case.write(WIDTH, 24, broken.first[12])
    t = next_sof(broken)

    # back in step at WIDTH 24, row 0 filled by the words at f, f + 1 and f + 2
    narrow = send(t, 24, 7)
    case.write(WIDTH, 48, narrow.first[5])
    t = read_clean(narrow)
    for index in range(8, 10):
        t = read_clean(send(t, 48, index))

    # Row 1 gets 4 of its 6 words before swap 1 and never the other 2, so
    # the late rest of 2 words is still owed at the next frame start edge.
    rows = vector_rows(48, 16, 150)
    short = send(t, 48, 10, rows=[rows[0], rows[1][:4]])
    owed = case.read(STATUS, short.first[14])
    case.write(STATUS, UNDERRUN, short.first[14] + 20)
    t = next_sof(short)

    # word 0 at the start edge, the late rest dropped without it
    after_rest = send(t, 48, 11)
    t = read_clean(after_rest)
    t = read_clean(send(t, 48, 12))

    # At REL_MIN 2 only word 0 of the frame back in step lies below it, so
    # the word taken at the frame start edge alone sets REL_LOW.
    cut_frames = [broken]
    error_edges = [error_edge]
    floored = None
    floor = None
    if with_rel_low(revision):
        broken_again = send(t, 48, 13, hole=(5, 20))
        cut_frames.append(broken_again)
        error_edges.append(broken_again.first[5] + 20)
        case.write(STATUS, 0x1F, broken_again.first[9])
        case.program(broken_again.first[12], rel_min=2)
        t = next_sof(broken_again)
        before = case.read(STATUS, t - 40)
        floor = floor_rows(48, 16, 154, (1, 2, 9, 15, 4, 7, 3, 12, 2, 14, 6, 10))
        floored = send(t, 48, 14, rows=floor)
        after = case.read(STATUS, floored.flush_end() + 10)

    def verify(sim):
        records = sim.records
        count = 15 if with_rel_low(revision) else 13
        check(len(records) == count and all(rec.filtered for rec in records), "sof_word: frames")
        idle = [rec.idle for rec in records]
        check(min(idle) >= quiet, f"sof_word: idle edges before vi_sof {idle}")

        # every block uses its own word, the short row zero after its fourth
        for rec in records:
            source = rec.source
            sent = floor if source is floored else vector_rows(rec.width, 16, source.index)
            underruns = []
            if source in cut_frames:
                sent = sent[:1]
            if source is short:
                sent = [sent[0], sent[1][:4] + [0, 0]]
                underruns = [(1, 4, short.swap_edge(1))]
            check(rec.rows_used == dict(enumerate(sent)) and rec.underruns == underruns,
                  f"sof_word: frame {source.index} vectors")

        # word 0 at the start edge of frames 0, 3, 7 and 14, which come back
        # in step, and of frame 11, which follows the late rest, and one edge
        # later in the others
        uses = {edge: use for edge, _, use in sim.transfers}
        for number, rec in enumerate(records):
            edge = rec.start if number in (0, 3, 7, 11, 14) else rec.start + 1
            check(uses.get(edge) == "row 0" and (edge == rec.start or rec.start not in uses),
                  f"sof_word: word 0 of frame {rec.source.index}")

        # mv_ready low after the third word of the narrow row
        start = records[7].start
        check(records[7].source is narrow, "sof_word: narrow frame")
        ready = [sim.stim[edge] >> 26 & 1 for edge in range(start, start + 4)]
        check(ready == [1, 1, 1, 0] and all(uses.get(start + k) == "row 0" for k in range(3)),
              f"sof_word: mv_ready {ready} at the narrow frame start")
        check(sim.ready_mask == {edge + k for edge in error_edges for k in (1, 2)},
              "sof_word: mv_ready not compared")

        # mv_ready high from swap 1 of the short frame through the next start
        # edge, and no word taken as the late rest
        rest = records[11]
        check(rest.source is after_rest, "sof_word: frame after the short one")
        ready = [sim.stim[edge] >> 26 & 1 for edge in range(short.swap_edge(1) + 1, rest.start + 2)]
        check(all(ready), "sof_word: mv_ready low while the late rest is owed")
        check(not [edge for edge, _, use in sim.transfers if use == "rest"],
              "sof_word: word taken as the late rest")

        check(records[6].source is broken and records[6].cut is not None and
              error_read.expect == LINE_LENGTH,
              f"sof_word: frame error read {error_read.expect:#x}")
        values = [read.expect for read in reads]
        check(values == [0] * 11, f"sof_word: STATUS reads {values}")
        check(owed.expect == UNDERRUN, f"sof_word: STATUS after the short row {owed.expect:#x}")
        check(all(read.mask & case.field_mask[STATUS] == case.field_mask[STATUS]
                  for read in reads + [error_read, owed]), "sof_word: STATUS masked")

        if with_rel_low(revision):
            rec = records[14]
            check(records[13].cut is not None and rec.source is floored and
                  rec.shadow[REL_MIN] == 2, "sof_word: REL_MIN frame")
            check(rel_low_blocks(floor, 2) == [(0, 0)], "sof_word: frame 14 reliabilities")
            check(len(rec.rel_low_edges) == 8 and
                  not any(other.rel_low_edges for other in records[:14]),
                  "sof_word: REL_LOW edges")
            check((before.expect, after.expect) == (0, REL_LOW) and
                  before.mask & after.mask & REL_LOW, "sof_word: REL_LOW reads")
    return case, verify


# The runs of revisions A and B, in the order of their plusargs list
RUNS_AB = [case_workload, case_min_blank, case_width_change, case_underrun, case_odd_blocks,
           case_reach, case_reset_pix, case_reset_reg, case_reg_midframe, case_errors,
           case_swap_edges, case_full_width]

# Revision C replaces reg_midframe with rel_min to stay within the 12 runs the
# testbench takes per configuration.
REVISION_C_IN_PLACE = {"reg_midframe": "rel_min"}

# Runs of revisions A to C beyond the locked lists, which revision C shares
RUNS_MORE = [case_sof_word]

# Revisions E, F and G read INFO differently, so each has a case of its own
# for every run of revision C.
RUNS_E = [case_rel_min if build is case_reg_midframe else build for build in RUNS_AB + RUNS_MORE]

CASES = ([(build, "A") for build in RUNS_AB + RUNS_MORE] + [(case_rel_min, "C")] +
         [(build, "E") for build in RUNS_E] + [(build, "F") for build in RUNS_E] +
         [(build, "G") for build in RUNS_E])


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--runs", help="also write the plusargs list of revisions A and B to this file")
    parser.add_argument("--runs-more", help="also write the further plusargs list of revisions A to C "
                                            "to this file")
    parser.add_argument("--runs-c", help="also write the plusargs list of revision C to this file")
    parser.add_argument("--runs-e", help="also write the plusargs list of revision E to this file")
    parser.add_argument("--runs-f", help="also write the plusargs list of revision F to this file")
    parser.add_argument("--runs-g", help="also write the plusargs list of revision G to this file")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    names = []
    names_more = []
    names_e = []
    names_f = []
    names_g = []
    for build, revision in CASES:
        case, verify = build(revision)
        if revision == "A":
            (names if build in RUNS_AB else names_more).append(case.name)
        elif revision == "E":
            names_e.append(case.name)
        elif revision == "F":
            names_f.append(case.name)
        elif revision == "G":
            names_g.append(case.name)
        if args.only and case.name not in args.only:
            continue
        sim = Simulation(case).run()
        if args.verbose:
            for edge, text in sim.log:
                print(f"  {edge:7d} {text}")
            for edge, index, use in sim.transfers:
                print(f"  {edge:7d} word {index} {use}")
        if verify:
            verify(sim)
        pixels = sim.expected()
        write_case(case, sim, pixels, args.out)
        cut = sum(access.cut for access in case.accesses)
        print(f"{case.name:14s} cycles {sim.cycles:6d}  pixels {len(pixels):6d}  "
              f"words {len(case.words):4d}  accesses {len(case.accesses):3d} ({cut} cut)  "
              f"windows {len(sim.windows)}")
    if args.runs:
        with open(args.runs, "w") as handle:
            for name in names:
                handle.write(f"+test={name}\n")
    if args.runs_more:
        with open(args.runs_more, "w") as handle:
            for name in names_more:
                handle.write(f"+test={name}\n")
    if args.runs_c:
        with open(args.runs_c, "w") as handle:
            for name in names:
                handle.write(f"+test={REVISION_C_IN_PLACE.get(name, name)}\n")
    if args.runs_e:
        with open(args.runs_e, "w") as handle:
            for name in names_e:
                handle.write(f"+test={name}\n")
    if args.runs_f:
        with open(args.runs_f, "w") as handle:
            for name in names_f:
                handle.write(f"+test={name}\n")
    if args.runs_g:
        with open(args.runs_g, "w") as handle:
            for name in names_g:
                handle.write(f"+test={name}\n")


if __name__ == "__main__":
    main()
