#!/usr/bin/env python3
"""Writes the testbench cases tests/cases/NAME.{stim,exp,len} from the reference model."""

import argparse
import collections
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vashka_model as vm  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(REPO, "tests", "cases")
BUILD_DIR = os.path.join(REPO, "build", "model")
GENERATOR = "model/make_cases.py"

# Echo table: the same weights in every bin of every bank
ECHO_W3 = (0.4, -0.2)
ECHO_W5 = (-0.15, 0.05)
ECHO_WORD = tuple(int(round(v * 16384)) for v in ECHO_W3 + ECHO_W5)
NOISE_DBFS = -60.0


def bin_echo_words():
    """Echo table that differs in every bin: w3 and w5 move smoothly and monotonically with the bin."""
    words = []
    for bin_ in range(256):
        ramp = bin_ / 255.0
        turn = 2.0 * math.pi * ramp
        w3 = (0.08 + 0.18 * ramp, -0.05 + 0.06 * math.sin(turn))
        w5 = (-0.06 + 0.04 * ramp, 0.025 * math.cos(turn))
        words.append(tuple(int(round(v * 16384)) for v in w3 + w5))
    return words

TRACE_FIELDS = ("phase", "lost", "FS", "X1", "Z1", "C", "M", "K", "E", "freeze", "sweep", "win", "banks",
                "parser", "rsp")


# Packets

def write_reg(address, value):
    return [0x10 | address] + list((value & vm.MASK32).to_bytes(4, "little"))


def read_reg(address):
    return [0x20 | address]


def write_weight(bank, bin_, word):
    return [0x30 | bank, bin_] + list(vm.word_to_int(word).to_bytes(8, "little"))


def read_weight(bank, bin_):
    return [0x40 | bank, bin_]


def reply_word(reply):
    return vm.int_to_word(int.from_bytes(bytes(reply[1:9]), "little"))


def reply_value(reply):
    return int.from_bytes(bytes(reply[1:5]), "little")


def weight_word(w3, w5):
    return tuple(int(round(v * 16384)) for v in w3 + w5)


# Envelope sources

def envelope_sequence(rng, frames, kind):
    """Complex 12-bit envelope samples, one per frame."""
    if kind == "echo":
        # Slow phase walk at a magnitude that stays within about ten bins, so that every bin in use
        # is visited often enough for adaptation at STEP_MIN.
        phase = np.cumsum(rng.normal(0.0, 0.25, frames))
        drift = rng.normal(0.0, 1.0, frames)
        kernel = np.ones(16) / 4.0
        drift = np.convolve(drift, kernel, mode="same")
        magnitude = 0.62 * (1.0 + 0.035 * drift)
        x = magnitude * np.exp(1j * phase)
    else:
        # Magnitude sweep up to the corners of the I/Q square, so that the bins reach 255
        phase = np.cumsum(rng.normal(0.0, 0.6, frames))
        magnitude = 0.3 + 1.15 * np.abs(np.sin(np.arange(frames) * 0.0123 + rng.uniform(0, 3)))
        magnitude += rng.normal(0.0, 0.02, frames)
        x = magnitude * np.exp(1j * phase)
    i = np.clip(np.round(x.real * 2048), -2048, 2047).astype(int)
    q = np.clip(np.round(x.imag * 2048), -2048, 2047).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def bin_edge_samples(window=8):
    """Envelope samples whose psi1 squared magnitude is within window of the square of a bin's lowest root.

    Random samples almost never land there, but these are the inputs on which an integer square root
    that is off by one moves the sample into the neighbouring bin.
    """
    roots = np.array([-(-bin_ * 65536 // 362) for bin_ in range(1, 256)], dtype=np.int64)
    squares = roots * roots
    axis = np.arange(-2048, 2048, dtype=np.int64)
    found = []
    for first in range(-2048, 2048, 256):
        i = axis[first + 2048:first + 2304, None]
        q = axis[None, :]
        m2 = i * i + q * q
        psi_i = np.clip((i * m2) >> 19, -32768, 32767)
        psi_q = np.clip((q * m2) >> 19, -32768, 32767)
        square = psi_i * psi_i + psi_q * psi_q
        above = np.searchsorted(squares, square)
        for index in (above - 1, above):
            inside = (index >= 0) & (index < len(squares))
            index = np.where(inside, index, 0)
            offset = square - squares[index]
            near = inside & (np.abs(offset) <= window)
            for row, column in zip(*np.nonzero(near)):
                found.append((int(index[row, column]) + 1, int(offset[row, column]), int(i[row, 0]),
                              int(q[0, column])))
    found.sort()
    for bin_, offset, i, q in found:
        assert vm.isqrt_bin(vm.basis(i, q)) == (bin_ - 1 if offset < 0 else bin_)
    return [(i, q) for _, _, i, q in found]


# Driver

class Driver:
    """Drives one case: a script (generator) sets pin levels and queues packets, one yield per cycle."""

    def __init__(self, name, seed, envelope="echo", echo=True, e_valid_at_write=False, frames=20000,
                 plant_word=ECHO_WORD):
        self.name = name
        self.rng = random.Random(seed)
        self.np_rng = np.random.default_rng(seed)
        self.block = vm.VashkaModel(e_valid_at_write=e_valid_at_write)
        self.plant = vm.VashkaModel(plant_word=plant_word, e_valid_at_write=e_valid_at_write) if echo else None
        self.level = {"rst_f_n": 0, "rst_h_n": 0, "rst_q_n": 0}
        self.sync_next = 0
        self.us_valid = 0
        self.env_on = False
        self.interleave = 0.0
        self.words = collections.deque()
        self.samples = envelope_sequence(self.np_rng, frames, envelope)
        self.sample_index = 0
        self.env_pins = (0, 0, 0, 0)
        self.noise_sigma = 8192.0 * 10 ** (NOISE_DBFS / 20.0) / math.sqrt(2.0)
        self.stim = []
        self.exp = []
        self.outs = []
        self.us = []
        self.t = 0
        self.frame_start = True
        self.responses = []
        self.events = []
        self.figures = {}
        self.deferred = 0
        self.us_random = False
        self.idle_rsp_data = False

    # per-cycle machinery

    def note(self, text):
        self.events.append((self.t, text))

    def choose_env(self):
        rng = self.rng
        if self.words and not (self.interleave and rng.random() < self.interleave and self.env_on):
            byte, start = self.words.popleft()
            env_i = byte | start << 8 | rng.randrange(8) << 9
            self.env_pins = (1, 1, env_i, rng.randrange(4096))
        elif self.env_on:
            i, q = self.samples[self.sample_index % len(self.samples)]
            self.sample_index += 1
            self.env_pins = (1, 0, i & 0xFFF, q & 0xFFF)
        else:
            self.env_pins = (0, rng.randrange(2), rng.randrange(4096), rng.randrange(4096))

    def cycle(self):
        block = self.block
        cr, ing, we = block.cr, block.ing, block.we
        if (ing.bank_req == 1 and we.bank_done == 0 and cr.frame_lost == 1 and we.sweeping == 0
                and (cr.phase - ing.bank_req_bank) & 3 == 2):
            self.deferred += 1
        if self.frame_start:
            self.choose_env()
        env_valid, env_cfg, env_i, env_q = self.env_pins
        pins = vm.Pins(rst_f_n=self.level["rst_f_n"], rst_h_n=self.level["rst_h_n"],
                       rst_q_n=self.level["rst_q_n"], sync_in=self.sync_next, env_valid=env_valid,
                       env_cfg=env_cfg, env_i=env_i, env_q=env_q)
        self.sync_next = 0

        # echo through the plant's own estimate path
        echo = (0.0, 0.0)
        if self.plant is not None:
            self.plant.step(pins.copy())
            if self.plant.nco.m_valid == 1 and self.plant.nco.m is not None:
                echo = (self.plant.nco.m[0] / 4.0, self.plant.nco.m[1] / 4.0)
        us_i = vm.sat14(int(round(echo[0] + self.np_rng.normal(0.0, self.noise_sigma))))
        us_q = vm.sat14(int(round(echo[1] + self.np_rng.normal(0.0, self.noise_sigma))))
        pins.us_valid = self.us_valid

        # full-scale samples with gaps, so that every cycle's sample shows whether it was taken
        if self.us_random:
            pins.us_valid = int(self.rng.random() < 0.75)
            us_i = self.rng.randrange(-8192, 8192)
            us_q = self.rng.randrange(-8192, 8192)
        pins.us_i = us_i & 0x3FFF
        pins.us_q = us_q & 0x3FFF
        self.us.append((us_i, us_q))

        out = block.step(pins)
        self.stim.append(pins.encode())
        self.exp.append(out.exp_word(self.idle_rsp_data))
        self.outs.append(out)
        self.t += 1

        # state of the coming cycle, as the script sees it
        self.frame_start = block.q_edge
        if self.frame_start and block.ing.state == vm.RESPOND and block.ing.rsp_index == 1:
            self.responses.append((self.t, block.ing.rsp_bytes))

    def run(self, script, limit=45000):
        for _ in script(self):
            self.cycle()
            assert self.t <= limit, "case %s runs past %d cycles" % (self.name, limit)

    # script helpers

    def wait(self, cycles):
        for _ in range(cycles):
            yield

    def wait_until(self, condition, timeout=20000):
        start = self.t
        while not condition():
            assert self.t - start < timeout, "%s: wait timed out at cycle %d" % (self.name, self.t)
            yield

    def wait_frames(self, frames):
        for _ in range(frames):
            yield
            yield from self.wait_until(lambda: self.frame_start)

    def reset_pulse(self, lengths):
        remaining = dict(lengths)
        while any(count > 0 for count in remaining.values()):
            for pin, count in remaining.items():
                self.level[pin] = 0 if count > 0 else 1
            yield
            for pin in remaining:
                remaining[pin] -= 1
        for pin in remaining:
            self.level[pin] = 1

    def sync(self, target=2):
        """Pulse sync_in so that sync_r is seen with cnt == target (2 agrees)."""
        cr = self.block.cr
        yield from self.wait_until(lambda: cr.rf2 == 1 and cr.hold == 0 and cr.sync_r == 0
                                   and cr.cnt == (target - 1) & 3)
        self.sync_next = 1
        yield

    def power_up(self):
        # The first release leaves the NCO phase unknown, because the phase accumulator adds the
        # unreset NCO_FREQ once before the clk_q domain leaves reset. A second rst_f_n clears it.
        self.level = {"rst_f_n": 0, "rst_h_n": 0, "rst_q_n": 0}
        yield from self.wait(8)
        self.level = {"rst_f_n": 1, "rst_h_n": 1, "rst_q_n": 1}
        yield from self.wait_until(lambda: self.block.cr.rq2 == 1)
        yield from self.wait(2)
        yield from self.reset_pulse({"rst_f_n": 4})
        self.note("rst_f_n released after the power-up pair of pulses")
        yield from self.wait_until(lambda: self.block.cr.rq2 == 1)
        yield from self.sync(2)
        self.note("sync pulse in agreement")

    def queue(self, packet):
        for k, byte in enumerate(packet):
            self.words.append((byte, int(k == 0)))

    def queue_words(self, words):
        self.words.extend(words)

    def send(self, packet):
        self.queue(packet)
        yield from self.wait_until(lambda: not self.words)

    def reply(self, count, timeout=4000):
        yield from self.wait_until(lambda: len(self.responses) > count, timeout)
        ing = self.block.ing
        yield from self.wait_until(lambda: self.frame_start and ing.state == vm.RESPOND
                                   and ing.rsp_index == len(ing.rsp_bytes), timeout)
        return list(self.responses[-1][1])

    def transact(self, packet, status=vm.OK):
        count = len(self.responses)
        yield from self.send(packet)
        reply = yield from self.reply(count)
        assert reply[0] == (packet[0] & 0xF0) | status, \
            "%s: cycle %d packet %s replied %s, expected status %d" % (
                self.name, self.t, [hex(b) for b in packet], [hex(b) for b in reply], status)
        return reply

    def set_reg(self, address, value, status=vm.OK):
        yield from self.transact(write_reg(address, value), status)

    def get_reg(self, address):
        reply = yield from self.transact(read_reg(address))
        return reply_value(reply)

    def freeze(self, on):
        yield from self.set_reg(vm.REG_CONTROL, int(on))
        target = vm.FROZEN if on else vm.ADAPT
        yield from self.wait_until(lambda: self.block.lms.state == target)

    def sweep_done(self):
        yield from self.wait_until(lambda: self.block.we.sweeping == 0)

    def bins_in_use(self, count):
        """Most frequent bins of the aligned taps over the recent past, from the model's window."""
        histogram = collections.Counter()
        for word in self.block.tw.w_word:
            if word is not None:
                histogram[vm.isqrt_bin(word)] += 1
        for i, q in self.samples[self.sample_index:self.sample_index + 200]:
            psi = vm.basis(i, q)
            histogram[vm.isqrt_bin(psi)] += 1
        return [b for b, _ in histogram.most_common(count)]

    # results

    def write(self, description, directory=CASE_DIR):
        os.makedirs(directory, exist_ok=True)
        header = "// Generated by %s (case %s, %d cycles). %s\n" % (GENERATOR, self.name, self.t, description)
        with open(os.path.join(directory, self.name + ".stim"), "w") as stim:
            stim.write(header)
            stim.write("".join("%016x\n" % word for word in self.stim))
        with open(os.path.join(directory, self.name + ".exp"), "w") as exp:
            exp.write(header)
            exp.write("".join("%016x\n" % word for word in self.exp))
        with open(os.path.join(directory, self.name + ".len"), "w") as length:
            length.write("%d\n" % self.t)

    def cancelled_power(self, first, last):
        """Residual and upstream power (dBFS) over the cancelled samples of cycles first..last-1."""
        residual = upstream = 0.0
        count = 0
        for t in range(max(first, 2), last):
            out = self.outs[t]
            if out.cancel_valid == 1:
                residual += out.cancel_i ** 2 + out.cancel_q ** 2
                us = self.us[t - 2]
                upstream += us[0] ** 2 + us[1] ** 2
                count += 1
        scale = count * 8192.0 ** 2
        return 10 * math.log10(residual / scale + 1e-30), 10 * math.log10(upstream / scale + 1e-30), count

    def last_cancelled(self, count):
        cycles = [t for t, out in enumerate(self.outs) if out.cancel_valid == 1]
        return cycles[-count], cycles[-1] + 1


# Trace

class Tracer:
    def __init__(self, path, fields):
        self.file = open(path, "w")
        self.fields = fields
        self.file.write("// Generated by %s. One line per clk_f cycle: registers during the cycle, bank "
                        "accesses presented in it.\n" % GENERATOR)
        self.file.write("cycle " + " ".join(fields) + "\n")

    def __call__(self, model, out, activity):
        values = model.trace_fields(activity)
        self.file.write("%d %s\n" % (model.cycle, " ".join(values[name].replace(" ", "|")
                                                            for name in self.fields)))

    def close(self):
        self.file.close()


# Cases

NCO_FREQ = 0x1C71C71C


def start_traffic(d, delay, step, nco=NCO_FREQ):
    d.env_on = True
    d.us_valid = 1
    yield from d.set_reg(vm.REG_NCO_FREQ, nco)
    yield from d.set_reg(vm.REG_DELAY, delay)
    yield from d.set_reg(vm.REG_STEP, step)
    d.note("traffic on, NCO_FREQ 0x%08x, D %d, STEP %d" % (nco, delay, step))


def read_back(d, cells, expect=None):
    words = {}
    for bank, bin_ in cells:
        reply = yield from d.transact(read_weight(bank, bin_))
        words[bank, bin_] = reply_word(reply)
        if expect is not None:
            assert words[bank, bin_] == expect[bank, bin_], "%s: bank %d bin %d read %s, expected %s" % (
                d.name, bank, bin_, words[bank, bin_], expect[bank, bin_])
    return words


def bank_snapshot(d):
    return [list(bank) for bank in d.block.we.banks]


def case_workload(d):
    yield from d.power_up()
    yield from start_traffic(d, 37, 9)
    yield from d.freeze(True)
    d.note("frozen, waiting for the clear sweep")
    yield from d.sweep_done()
    d.note("clear sweep done")
    word = weight_word((0.3, -0.15), (-0.1, 0.03))
    for bin_ in d.bins_in_use(8):
        for bank in range(vm.TAPS):
            yield from d.transact(write_weight(bank, bin_, word))
    d.note("weights written by packet in the eight bins in use of every bank")
    yield from d.freeze(False)
    d.note("adaptation on")
    yield from d.wait_until(lambda: d.block.sub.res_valid == 1)
    start = d.t
    d.note("estimate valid, workload window opens")
    for _ in range(8):
        yield from d.wait(400)
        yield from d.transact(read_reg(vm.REG_STATUS))
        yield from d.transact(read_weight(d.rng.randrange(4), d.bins_in_use(1)[0]))
    yield from d.wait_until(lambda: d.t - start >= 5000)
    end = d.t
    d.note("workload window closes")
    window = d.outs[start:end]
    d.figures["workload window (cycles)"] = "%d to %d, %d cycles" % (start, end, end - start)
    d.figures["cancel_valid per cycle"] = sum(out.cancel_valid for out in window) / len(window)
    d.figures["estimate-cancelled samples per cycle"] = sum(
        1 for t in range(start, end) if d.res_valid[t] == 1) / len(window)
    yield from d.wait(100)


def case_packets(d):
    yield from d.power_up()
    d.env_on = True
    d.us_valid = 1

    # reset values of every register
    expected = {vm.REG_ID: vm.ID_VALUE, vm.REG_CONTROL: 0, vm.REG_NCO_FREQ: 0, vm.REG_DELAY: 2, vm.REG_STEP: 10}
    for address, value in expected.items():
        got = yield from d.get_reg(address)
        assert got == value, (address, got)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status & 0b1011 == 0b1010 and status >> 4 == 0, status
    d.note("reset values read from every register, STATUS 0x%02x" % status)

    # bank commands during the sweep
    yield from d.transact(read_weight(1, 17), vm.BUSY)
    yield from d.transact(write_weight(2, 200, (1, 2, 3, 4)), vm.BUSY)
    yield from d.transact([0x44, 3], vm.BAD_ADDRESS)
    d.note("BUSY for bank commands during the sweep, BAD_ADDRESS before BUSY")

    # writes and reads of every register, packets interleaved with envelope samples
    d.interleave = 0.3
    writes = {vm.REG_CONTROL: 1, vm.REG_NCO_FREQ: 0x9E3779B9, vm.REG_DELAY: 1000, vm.REG_STEP: 15}
    for address, value in writes.items():
        yield from d.set_reg(address, value)
        got = yield from d.get_reg(address)
        assert got == value, (address, got)
    writes = {vm.REG_CONTROL: 0, vm.REG_NCO_FREQ: 0x12345678, vm.REG_DELAY: 2, vm.REG_STEP: vm.STEP_MIN}
    for address, value in writes.items():
        yield from d.set_reg(address, value)
        got = yield from d.get_reg(address)
        assert got == value, (address, got)
    d.interleave = 0.0
    d.note("every RW register written and read back, words interleaved with envelope samples")

    # status codes
    for opcode in (0x0, 0x5, 0x9, 0xF):
        yield from d.transact([opcode << 4 | 0x3], vm.BAD_OPCODE)
    yield from d.transact(write_reg(6, 1), vm.BAD_ADDRESS)
    yield from d.transact(write_reg(15, 1), vm.BAD_ADDRESS)
    yield from d.transact(read_reg(9), vm.BAD_ADDRESS)
    yield from d.transact(read_reg(6), vm.BAD_ADDRESS)
    for address, value in ((vm.REG_DELAY, 1), (vm.REG_DELAY, 1001), (vm.REG_DELAY, 0xFFFFFFFF),
                           (vm.REG_STEP, vm.STEP_MIN - 1), (vm.REG_STEP, 16), (vm.REG_STEP, 0x80000007),
                           (vm.REG_CONTROL, 2), (vm.REG_CONTROL, 0x80000001)):
        yield from d.set_reg(address, value, vm.RANGE)
    for address, value in ((vm.REG_DELAY, 2), (vm.REG_STEP, vm.STEP_MIN), (vm.REG_CONTROL, 0)):
        got = yield from d.get_reg(address)
        assert got == value
    yield from d.set_reg(vm.REG_ID, 0, vm.READ_ONLY)
    yield from d.set_reg(vm.REG_STATUS, 0x7F, vm.READ_ONLY)
    d.note("BAD_OPCODE, BAD_ADDRESS, RANGE (registers kept) and READ_ONLY")

    # framing: a word without its start bit
    yield from d.wait_until(lambda: d.block.ing.state == vm.IDLE)
    d.queue_words([(0x21, 0), (0x55, 0)])
    yield from d.wait_frames(4)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status >> 4 == 0b100, hex(status)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status >> 4 == 0, hex(status)
    d.note("framing: two words without start discarded, STATUS sticky bit read set, then clear")

    # truncated: a partial WRITE_REG cut by a new start
    d.queue(write_reg(vm.REG_NCO_FREQ, 0x55555555)[:3])
    yield from d.transact(read_reg(vm.REG_NCO_FREQ))
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status >> 4 == 0b010, hex(status)
    got = yield from d.get_reg(vm.REG_NCO_FREQ)
    assert got == 0x12345678
    d.note("truncated: partial WRITE_REG dropped, next packet answered, sticky bit read set")

    # overrun: a second packet sent whole while the first is answered
    count = len(d.responses)
    yield from d.send(read_reg(vm.REG_ID))
    d.queue(read_weight(0, 0))
    d.queue(read_reg(vm.REG_STEP))
    reply = yield from d.reply(count)
    assert reply[0] == 0x20 and reply_value(reply) == vm.ID_VALUE
    yield from d.wait_frames(2)
    assert len(d.responses) == count + 1
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status >> 4 == 0b001, hex(status)
    d.note("overrun: READ_WEIGHT and READ_REG sent during a READ_REG answer are dropped")

    # all three sticky bits together, then cleared
    d.queue_words([(0x10, 0)])
    yield from d.wait_frames(3)
    d.queue(write_weight(0, 1, (5, 6, 7, 8))[:4])
    yield from d.wait_until(lambda: not d.words)
    count = len(d.responses)
    yield from d.send(read_reg(vm.REG_NCO_FREQ))
    d.queue(read_reg(vm.REG_ID))
    reply = yield from d.reply(count)
    yield from d.wait_frames(3)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status >> 4 == 0b111, hex(status)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status >> 4 == 0, hex(status)
    d.note("framing, truncated and overrun set together, read and cleared")

    # after the sweep: NOT_FROZEN, bank reads, then a write while frozen
    yield from d.sweep_done()
    d.note("clear sweep done")
    yield from d.transact(write_weight(1, 9, (1, -1, 2, -2)), vm.NOT_FROZEN)
    reply = yield from d.transact(read_weight(3, 255))
    assert reply_word(reply) == vm.ZERO_WORD
    yield from d.freeze(True)
    yield from d.transact(write_weight(1, 9, (1, -1, 2, -2)))
    reply = yield from d.transact(read_weight(1, 9))
    assert reply_word(reply) == (1, -1, 2, -2)
    yield from d.transact(write_weight(1, 0x0C, (0, 0, 0, 0))[:1] + [0] * 9, vm.OK)
    yield from d.transact([0x3D] + [0] * 9, vm.BAD_ADDRESS)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status & 1 == 1
    yield from d.freeze(False)
    d.note("NOT_FROZEN, bank read, write and read while frozen, BAD_ADDRESS for bank bits [3:2]")
    yield from d.wait(100)


def case_weights(d):
    yield from d.power_up()
    yield from start_traffic(d, 11, 8)
    yield from d.transact(write_weight(0, 0, (100, 200, 300, 400)), vm.BUSY)
    yield from d.transact(read_weight(3, 255), vm.BUSY)
    d.note("BUSY during the sweep")
    yield from d.sweep_done()
    d.note("clear sweep done, adapting")
    yield from d.wait(600)
    yield from d.transact(write_weight(2, 7, (1, 2, 3, 4)), vm.NOT_FROZEN)
    d.note("NOT_FROZEN while adapting")
    yield from d.freeze(True)
    d.note("frozen")
    bins = [0, 255] + d.bins_in_use(2) + [d.rng.randrange(1, 255)]
    cells = {}
    for bank in range(vm.TAPS):
        for bin_ in bins:
            word = tuple(d.rng.randrange(-32768, 32768) for _ in range(4))
            if bin_ == 255:
                word = (32767, -32768, -1, 1)
            cells[bank, bin_] = word
            yield from d.transact(write_weight(bank, bin_, word))
    d.note("written every bank at bins %s" % bins)
    yield from read_back(d, sorted(cells), cells)
    d.note("read back every written word")
    yield from d.freeze(False)
    d.note("adaptation on")
    yield from d.wait(400)
    yield from read_back(d, [(bank, bins[2]) for bank in range(vm.TAPS)])
    d.note("read back in-use bins after adaptation")
    yield from d.wait(100)


def case_delay(d):
    yield from d.power_up()
    yield from start_traffic(d, 2, 8)
    yield from d.sweep_done()
    d.note("clear sweep done, adapting at D 2")
    yield from d.wait(800)
    yield from d.set_reg(vm.REG_DELAY, 1000)
    d.note("D set to 1000")
    yield from d.wait_until(lambda: d.block.tw.window_valid == 0)
    yield from d.wait(200)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status & 4 == 0
    yield from d.wait_until(lambda: d.block.tw.window_valid == 1, 8000)
    d.note("window valid again at D 1000")
    yield from d.wait(1200)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status & 4 == 4
    yield from d.set_reg(vm.REG_DELAY, 123)
    d.note("D changed to 123 mid-stream")
    yield from d.wait(400)
    yield from d.set_reg(vm.REG_DELAY, 124)
    d.note("D changed to 124")
    yield from d.wait(800)

    # rst_q_n, then the largest D soon after the release
    yield from d.wait_until(lambda: d.frame_start)
    yield from d.reset_pulse({"rst_q_n": 8})
    d.note("rst_q_n pulse of 8 cycles")
    yield from d.wait_until(lambda: d.block.cr.rq2 == 1 and d.frame_start)
    d.note("clk_q domain out of reset")
    yield from d.set_reg(vm.REG_DELAY, 1000)
    d.note("D set to 1000 after the release")
    fill = d.block.dl.fill
    for _ in range(3):
        status = yield from d.get_reg(vm.REG_STATUS)
        assert status & 4 == 0
    yield from d.wait_until(lambda: d.block.tw.window_valid == 1, 8000)
    d.note("window valid with fill %d" % d.block.dl.fill)
    assert fill < 1000
    yield from d.set_reg(vm.REG_STEP, 8)
    yield from d.wait(800)


def case_freeze(d):
    yield from d.power_up()
    yield from start_traffic(d, 29, 8)
    yield from d.sweep_done()
    d.note("clear sweep done, adapting")
    yield from d.wait(2500)
    for round_ in range(3):
        yield from d.freeze(True)
        d.note("frozen in mid-adaptation")
        bins = d.bins_in_use(3)
        cells = {}
        for bank in range(vm.TAPS):
            for bin_ in bins[:2] if round_ else bins:
                word = weight_word((0.2 + 0.05 * bank, -0.1), (-0.05, 0.01 * round_))
                cells[bank, bin_] = word
                yield from d.transact(write_weight(bank, bin_, word))
        d.note("packet writes to every bank at in-use bins %s" % sorted({b for _, b in cells}))
        yield from read_back(d, sorted(cells)[:4], cells)
        yield from d.freeze(False)
        d.note("unfrozen")
        yield from d.wait_frames(12)
        yield from read_back(d, sorted(cells))
        d.note("read back after a few frames of adaptation")
        yield from d.wait(600)

    # freeze and unfreeze back to back
    yield from d.set_reg(vm.REG_CONTROL, 1)
    yield from d.set_reg(vm.REG_CONTROL, 0)
    d.note("freeze and unfreeze back to back")
    yield from d.wait(800)


def case_adapt(d):
    yield from d.power_up()
    yield from start_traffic(d, 83, vm.STEP_MIN)
    yield from d.sweep_done()
    d.note("clear sweep done, adaptation from zero weights at STEP_MIN")
    sweep_end = d.t
    yield from d.wait(17000)
    yield from d.transact(read_reg(vm.REG_STATUS))
    yield from d.wait(2200)
    first, last = d.last_cancelled(2048)
    residual, upstream, count = d.cancelled_power(first, last)
    d.figures["residual power, last 2048 cancelled samples (dBFS)"] = round(residual, 2)
    d.figures["upstream power, same samples (dBFS)"] = round(upstream, 2)
    d.figures["cancellation (dB)"] = round(upstream - residual, 2)
    residual, upstream, count = d.cancelled_power(sweep_end, sweep_end + 2048)
    d.figures["cancellation over the 2048 cycles after the sweep (dB)"] = round(upstream - residual, 2)
    assert d.figures["cancellation (dB)"] >= 10.0


def reset_mid_packet(d, pin, length, packet):
    """Assert one reset while the packet is being received."""
    yield from d.wait_until(lambda: d.block.ing.state == vm.IDLE and d.frame_start)
    d.queue(packet)
    yield from d.wait_until(lambda: d.block.ing.state == vm.RECEIVE and d.frame_start)
    yield from d.wait_frames(1)
    d.note("%s low for %d cycles, %s packet in RECEIVE" % (pin, length, hex(packet[0])))
    d.words.clear()
    yield from d.reset_pulse({pin: length})


def reset_mid_response(d, pin, length, packet):
    """Assert one reset while the answer to the packet is being sent."""
    yield from d.wait_until(lambda: d.block.ing.state == vm.IDLE and d.frame_start)
    count = len(d.responses)
    yield from d.send(packet)
    yield from d.wait_until(lambda: len(d.responses) > count)
    yield from d.wait_frames(2)
    d.note("%s low for %d cycles, answer to %s on its byte %d" % (
        pin, length, hex(packet[0]), d.block.ing.rsp_index))
    yield from d.reset_pulse({pin: length})


def first_word_after(d, domain):
    """Queue a packet in the first cycle after the domain's reset ends."""
    attribute = {"rst_f_n": "rq2", "rst_h_n": "rh2", "rst_q_n": "rq2"}[domain]
    yield from d.wait_until(lambda: getattr(d.block.cr, attribute) == 1 and d.frame_start
                            and (domain != "rst_f_n" or d.block.cr.synced == 1))
    d.note("reset over, packet starts in this cycle")
    return (yield from d.transact(read_reg(vm.REG_STATUS)))


def case_resets(d):
    yield from d.power_up()
    yield from start_traffic(d, 20, 8)
    yield from d.sweep_done()
    d.note("clear sweep done, adapting")
    yield from d.wait(1500)

    # clk_h domain
    yield from d.wait_until(lambda: d.frame_start)
    yield from reset_mid_packet(d, "rst_h_n", 4, write_reg(vm.REG_NCO_FREQ, 0x1C71C000))
    yield from first_word_after(d, "rst_h_n")
    yield from d.wait(300)
    yield from d.wait_until(lambda: d.frame_start)
    yield from reset_mid_response(d, "rst_h_n", 4, read_weight(2, d.bins_in_use(1)[0]))
    yield from d.wait_until(lambda: d.block.ing.state == vm.IDLE)
    yield from first_word_after(d, "rst_h_n")
    yield from d.wait(400)

    # clk_q domain
    yield from reset_mid_packet(d, "rst_q_n", 8, write_weight(1, 3, (1, 2, 3, 4)))
    yield from first_word_after(d, "rst_q_n")
    yield from start_traffic(d, 20, 8)
    yield from d.wait(300)
    yield from reset_mid_response(d, "rst_q_n", 8, read_reg(vm.REG_ID))
    yield from first_word_after(d, "rst_q_n")
    yield from start_traffic(d, 20, 8)
    yield from d.wait(200)

    # a bank read cut while its request waits for the clk_f side
    yield from d.wait_until(lambda: d.block.ing.state == vm.IDLE and d.frame_start)
    yield from d.send(read_weight(3, d.bins_in_use(1)[0]))
    yield from d.wait_until(lambda: d.block.ing.state == vm.WAIT_BANK)
    d.note("rst_q_n low for 8 cycles with a READ_WEIGHT request waiting")
    yield from d.reset_pulse({"rst_q_n": 8})
    yield from first_word_after(d, "rst_q_n")
    yield from start_traffic(d, 20, 8)
    yield from d.wait(400)

    # clk_f domain, which also restarts the clear sweep
    yield from reset_mid_packet(d, "rst_f_n", 4, write_reg(vm.REG_DELAY, 31))
    d.note("first frame after rst_f_n: envelope word ignored until synced")
    yield from d.sync(2)
    yield from first_word_after(d, "rst_f_n")
    yield from d.wait(300)
    yield from reset_mid_response(d, "rst_f_n", 4, read_reg(vm.REG_STATUS))
    yield from d.sync(2)
    yield from first_word_after(d, "rst_f_n")
    yield from start_traffic(d, 20, 8)
    yield from d.sweep_done()
    d.note("clear sweep done")
    yield from d.wait(600)


def case_reset_all(d):
    yield from d.power_up()
    yield from start_traffic(d, 9, 8)
    yield from d.sweep_done()
    d.note("clear sweep done, adapting")
    yield from d.wait(400)
    lengths = {"rst_f_n": 4, "rst_h_n": 4, "rst_q_n": 8}
    ing = d.block.ing
    situations = ("bank", "receive", "respond", "port", "respond", "port", "receive", "respond")
    for round_, situation in enumerate(situations):
        phase = round_ % 4
        yield from d.wait_until(lambda: ing.state == vm.IDLE and d.frame_start)
        if situation == "bank":
            yield from d.send(read_weight(1, d.bins_in_use(1)[0]))
            yield from d.wait_until(lambda: ing.state == vm.WAIT_BANK)
        elif situation == "receive":
            d.queue(write_reg(vm.REG_STEP, 9))
            yield from d.wait_until(lambda: ing.state == vm.RECEIVE)
        elif situation == "respond":
            count = len(d.responses)
            yield from d.send(read_reg(vm.REG_DELAY))
            yield from d.wait_until(lambda: len(d.responses) > count)
        else:
            d.queue(read_reg(vm.REG_CONTROL))
            yield
        yield from d.wait_until(lambda: d.block.cr.phase == phase and d.block.cr.rf2 == 1)
        d.note("all three resets low in a phase %d cycle, parser %s, %s" % (
            phase, vm.PARSER_NAMES[ing.state], "word on the port" if situation == "port" else
            "request set" if situation == "bank" else "answer byte %d" % ing.rsp_index
            if situation == "respond" else "packet half received"))
        d.words.clear()
        yield from d.reset_pulse(lengths)
        yield from d.sync(2)
        yield from first_word_after(d, "rst_f_n")
        yield from start_traffic(d, 9, 8)
        yield from d.transact(read_weight(round_ % 4, 5), vm.BUSY)
        yield from d.wait(60 + 23 * round_)
    yield from d.sweep_done()
    d.note("clear sweep done")
    yield from d.wait(600)
    yield from d.transact(read_weight(1, d.bins_in_use(1)[0]))


# Resets alone at their minimum length

MIN_LENGTH = {"rst_f_n": 4, "rst_h_n": 4, "rst_q_n": 8}
IN_RESET = {"rst_f_n": "rf2", "rst_h_n": "rh2", "rst_q_n": "rq2"}


def estimate_settled(d, cycles=64):
    """Wait until the estimate has been valid for this many cycles in a row."""
    run = 0
    while run < cycles:
        run = run + 1 if d.block.i2.c_valid == 1 else 0
        yield


def in_phase(d, phase):
    yield from d.wait_until(lambda: d.block.cr.rf2 == 1 and d.block.cr.phase == phase)


def words(packet):
    return [(byte, int(k == 0)) for k, byte in enumerate(packet)]


def words_around_release(d, pin, before, after):
    """Words in the last frame of the clk_q domain's reset (before) and from the first frame after it (after)."""
    cr = d.block.cr
    d.words.clear()
    yield from d.wait_until(lambda: d.frame_start and cr.rq2 == 0 and cr.rq1 == 1)
    count = len(d.responses)
    d.queue_words(before)
    if pin == "rst_f_n":
        yield from d.sync(2)
    yield
    yield from d.wait_until(lambda: d.frame_start)
    assert cr.rq2 == 1 and not d.words
    d.queue_words(after)
    return count


# Each trial's first word after the reset, for trials 0 to 3
FIRST_WORDS = (
    ("READ_REG ID in the last frame in reset, READ_REG STATUS in the first frame after it",
     words(read_reg(vm.REG_ID)), words(read_reg(vm.REG_STATUS))),
    ("payload bytes without start in the last frame in reset and the two after it",
     [(0x55, 0)], [(0x1C, 0), (0x71, 0)] + words(read_reg(vm.REG_STATUS))),
    ("READ_REG ID in the last frame in reset, an envelope sample in the first frame after it",
     words(read_reg(vm.REG_ID)), []),
    ("READ_REG ID in the last frame in reset, READ_WEIGHT in the first frame after it",
     words(read_reg(vm.REG_ID)), words(read_weight(2, 7))),
)


def alone_trial(d, pin, phase):
    """One reset alone for exactly its minimum length from a cycle of this phase, then a word in the first frame."""
    ing, cr = d.block.ing, d.block.cr
    yield from d.wait_until(lambda: ing.state == vm.IDLE and d.frame_start)
    if phase % 2 == 0:
        count = len(d.responses)
        yield from d.send(read_reg(vm.REG_ID))
        yield from d.wait_until(lambda: len(d.responses) > count)
        situation = "answer to READ_REG ID on the port"
    else:
        d.queue(write_reg(vm.REG_NCO_FREQ, 0x1C71C000))
        yield from d.wait_until(lambda: ing.state == vm.RECEIVE)
        situation = "WRITE_REG half received"
    yield from in_phase(d, phase)
    assert pin == "rst_f_n" or d.block.i2.c_valid == 1, "%s: estimate invalid at cycle %d" % (d.name, d.t)
    d.us_random = True
    d.note("%s alone low for %d cycles from a phase %d cycle, %s" % (pin, MIN_LENGTH[pin], phase, situation))
    yield from d.reset_pulse({pin: MIN_LENGTH[pin]})
    assert getattr(cr, IN_RESET[pin]) == 0, "%s: %s too short to reach its domain" % (d.name, pin)

    if pin == "rst_h_n":
        # packets go on through a clk_h reset
        yield from d.wait_until(lambda: cr.rh2 == 1)
        d.note("clk_h domain out of reset, packet continues")
        yield from d.wait_until(lambda: ing.state == vm.IDLE and not d.words)
        yield from d.transact(read_reg(vm.REG_STATUS))
    else:
        text, before, after = FIRST_WORDS[phase]
        count = yield from words_around_release(d, pin, before, after)
        d.note("clk_q domain out of reset: %s" % text)
        yield from d.wait_until(lambda: not d.words)
        yield from d.wait_frames(12)
        answered = [reply[0] for _, reply in d.responses[count:]]
        expected = [byte & 0xF0 for byte, start in after if start]
        assert [byte & 0xF0 for byte in answered] == expected, (d.name, d.t, answered)
    yield from d.wait(40)
    d.us_random = False


def case_reset_alone(d):
    d.idle_rsp_data = True
    yield from d.power_up()
    yield from start_traffic(d, 4, 8)
    yield from d.sweep_done()
    d.note("clear sweep done, adapting")
    yield from d.wait(300)

    for phase in range(4):
        yield from alone_trial(d, "rst_h_n", phase)
        yield from d.wait(60)

    # rst_f_n restarts the clear sweep, so the estimate is back only after the last trial
    for phase in range(4):
        yield from alone_trial(d, "rst_f_n", phase)
        yield from start_traffic(d, 4, 8)
    yield from d.sweep_done()
    d.note("clear sweep done")
    yield from d.wait(300)

    # rst_q_n last, so that a bank word that its trials leave cannot carry into the other trials
    for phase in range(4):
        if phase == 2:
            yield from d.freeze(True)
            d.note("frozen before the next trial")
        yield from alone_trial(d, "rst_q_n", phase)
        yield from start_traffic(d, 4, 8)
        yield from estimate_settled(d)
    status = yield from d.get_reg(vm.REG_STATUS)
    assert status & 1 == 0, "frozen after rst_q_n"
    yield from d.wait(200)


# Resets across the hand-off between clocks

def cross_trial(d, pin, offset, bank):
    """A READ_WEIGHT request crosses from clk_q to clk_f and back; the reset falls offset cycles into it.

    The request is set at the clk_q edge that starts frame k + 1. Offsets 0 to 3 fall in the frame
    in which the clk_f side takes the request, offsets 4 to 7 in the frame that hands bank_done
    back to clk_q, and the estimate crosses from clk_h to clk_f in every cycle.
    """
    ing, cr = d.block.ing, d.block.cr
    yield from d.wait_until(lambda: ing.state == vm.IDLE and d.frame_start)
    count = len(d.responses)
    yield from d.send(read_weight(bank, d.bins_in_use(1)[0]))
    yield from d.wait_until(lambda: ing.bank_req == 1)
    assert cr.phase == 0
    yield from d.wait(offset)
    assert d.block.i2.c_valid == 1, "%s: estimate invalid at cycle %d" % (d.name, d.t)
    d.us_random = True
    d.note("%s low for %d cycles from cycle %d of a READ_WEIGHT of bank %d (phase %d)" % (
        pin, MIN_LENGTH[pin], offset, bank, cr.phase))
    yield from d.reset_pulse({pin: MIN_LENGTH[pin]})
    assert getattr(cr, IN_RESET[pin]) == 0, "%s: %s too short to reach its domain" % (d.name, pin)

    if pin == "rst_h_n":
        reply = yield from d.reply(count)
        assert reply[0] == 0x40
    elif pin == "rst_q_n":
        yield from d.wait_until(lambda: cr.rq2 == 1)
        yield from d.transact(read_reg(vm.REG_STATUS))
    else:
        yield from d.sync(2)
        yield from first_word_after(d, "rst_f_n")
    yield from d.wait(40)
    d.us_random = False


def case_reset_cross(d):
    d.idle_rsp_data = True
    yield from d.power_up()
    yield from start_traffic(d, 6, 8)
    yield from d.sweep_done()
    d.note("clear sweep done, adapting")
    yield from d.wait(200)

    for offset in range(8):
        yield from cross_trial(d, "rst_f_n", offset, 0)
        yield from start_traffic(d, 6, 8)
        yield from d.sweep_done()
        yield from d.wait(40)
    d.note("clear sweep done after the last rst_f_n")
    yield from d.wait(200)

    for offset in range(8):
        yield from cross_trial(d, "rst_h_n", offset, 3)
        yield from d.wait(40)

    # rst_q_n last, as in reset_alone
    for offset in range(8):
        yield from cross_trial(d, "rst_q_n", offset, 1)
        yield from start_traffic(d, 6, 8)
        yield from estimate_settled(d)
    yield from d.wait(200)


# Reset from the simulator's random start state

def case_reset_start(d):
    d.idle_rsp_data = True
    d.us_random = True
    d.level = {"rst_f_n": 0, "rst_h_n": 1, "rst_q_n": 1}
    yield from d.wait(MIN_LENGTH["rst_f_n"])
    d.level["rst_f_n"] = 1
    d.note("rst_f_n alone low for its minimum of 4 cycles from the start state")
    count = yield from words_around_release(d, "rst_f_n", words(read_reg(vm.REG_ID)),
                                            words(read_reg(vm.REG_STATUS)))
    d.note("clk_q domain out of reset, READ_REG STATUS in the first frame")
    reply = yield from d.reply(count)
    assert reply[0] == 0x20 and reply_value(reply) == 0b1010, reply
    yield from d.transact(read_reg(vm.REG_ID))
    yield from d.transact(read_weight(3, 200), vm.BUSY)
    d.us_random = False
    yield from start_traffic(d, 3, 8)
    yield from d.sweep_done()
    d.note("clear sweep done")
    words_read = yield from read_back(d, [(bank, bin_) for bank in range(vm.TAPS) for bin_ in (0, 255)])
    assert set(words_read.values()) == {vm.ZERO_WORD}
    d.note("bins 0 and 255 of every bank read back as zero")
    yield from d.wait(300)
    yield from d.transact(read_reg(vm.REG_STATUS))


def case_sync(d):
    yield from d.power_up()
    yield from start_traffic(d, 15, 8)
    yield from d.sweep_done()
    d.note("clear sweep done, adapting")
    yield from d.wait(1200)
    for target in (2, 3, 0, 1):
        yield from d.sync(target)
        d.note("sync pulse seen with cnt %d (%s)" % (target, "agrees" if target == 2 else "stretch"))
        yield from d.wait(400)
    yield from d.sync(1)
    yield from d.wait_until(lambda: d.block.cr.hold != 0)
    d.sync_next = 1
    yield
    d.note("second pulse while hold counts down, ignored")
    yield from d.wait(400)

    yield from d.freeze(True)
    d.note("frozen")
    cells = {}
    for bank, target in ((0, 3), (1, 0), (2, 1), (3, 3)):
        bin_ = d.bins_in_use(1)[0]
        word = weight_word((0.25, -0.05 * bank), (0.02, -0.01))
        cells[bank, bin_] = word
        count = len(d.responses)
        deferred = d.deferred
        yield from d.send(write_weight(bank, bin_, word))
        yield from d.sync(target)
        d.note("WRITE_WEIGHT to bank %d pending across the lost frames of a stretch" % bank)
        yield from d.reply(count)
        assert d.deferred > deferred, "bank %d write was not held back by a lost frame" % bank
        yield from d.wait(100)
    yield from read_back(d, sorted(cells), cells)
    yield from d.freeze(False)
    d.note("unfrozen")
    yield from d.wait(600)
    yield from d.sync(0)
    d.note("stretch during adaptation")
    yield from d.wait(600)


def case_us_gap(d):
    yield from d.power_up()
    yield from start_traffic(d, 45, 8)
    yield from d.sweep_done()
    d.note("clear sweep done, adapting")
    yield from d.wait(3000)
    d.us_valid = 0
    gap = d.t
    d.note("us_valid low")
    yield from d.wait(80)
    before = bank_snapshot(d)
    bins = d.bins_in_use(2)
    cells = [(bank, bin_) for bank in range(vm.TAPS) for bin_ in bins]
    words = yield from read_back(d, cells[:4])
    d.note("read back during the gap")
    yield from d.freeze(True)
    d.note("frozen during the gap")
    yield from d.wait_until(lambda: d.t - gap >= 700)
    d.us_valid = 1
    d.note("us_valid high again after %d cycles" % (d.t - gap))
    yield from d.wait(100)
    after = yield from read_back(d, cells)
    assert bank_snapshot(d) == before, "weights changed during the gap"
    for cell, word in words.items():
        assert after[cell] == word
    d.note("read back after the gap, all equal to the weights before it")
    yield from d.freeze(False)
    d.note("unfrozen")
    yield from d.wait(800)


def case_bins(d):
    edges = bin_edge_samples()
    d.samples = [edges[k // 8 % len(edges)] if k % 8 == 7 else sample for k, sample in enumerate(d.samples)]
    d.note("every eighth envelope sample on a bin edge, %d edge samples" % len(edges))
    yield from d.power_up()
    yield from start_traffic(d, 6, vm.STEP_MIN)
    yield from d.sweep_done()
    d.note("clear sweep done, adaptation at STEP_MIN over every bin")
    yield from d.wait(12300)

    # many bins must have moved, each to its own word
    banks = bank_snapshot(d)
    for bank, words in enumerate(banks):
        moved = {word for word in words if word != vm.ZERO_WORD}
        d.figures["bank %d: bins with a distinct adapted word" % bank] = len(moved)
        assert len(moved) >= 150, "%s: only %d distinct adapted words in bank %d" % (d.name, len(moved), bank)

    # read back adapted bins of every bank over the magnitude range
    cells = []
    for step, bank in enumerate((0, 1, 2, 3, 0, 1)):
        moved = [bin_ for bin_, word in enumerate(banks[bank]) if word != vm.ZERO_WORD]
        cells.append((bank, moved[len(moved) * (step + 1) // 7]))
    words = yield from read_back(d, cells)
    assert len(set(words.values())) == len(cells) and vm.ZERO_WORD not in words.values()
    d.note("weights read back at bins %s" % ", ".join("%d:%d" % cell for cell in cells))
    yield from d.wait(100)


CASES = collections.OrderedDict()
CASES["workload"] = (case_workload, 101, "echo", "Sustained traffic with adaptation from packet-loaded weights.")
CASES["packets"] = (case_packets, 102, "wide", "Register and bank packets, every status code, sticky STATUS bits.")
CASES["weights"] = (case_weights, 103, "wide", "Weight writes and reads by packet while frozen and adapting.")
CASES["delay"] = (case_delay, 104, "echo", "Delay changes and priming after rst_q_n.")
CASES["freeze"] = (case_freeze, 105, "echo", "Freeze and unfreeze in mid-adaptation with packet writes.")
CASES["adapt"] = (case_adapt, 106, "echo", "Adaptation at STEP_MIN on the model-made echo.")
CASES["resets"] = (case_resets, 107, "echo", "Each reset alone at its minimum length in mid-traffic.")
CASES["reset_all"] = (case_reset_all, 108, "wide", "All three resets together, started in every frame phase.")
CASES["reset_alone"] = (case_reset_alone, 112, "echo",
                        "Each reset alone at exactly its minimum length in every phase, a word in the first frame after.")
CASES["reset_cross"] = (case_reset_cross, 113, "echo",
                        "Each reset in every cycle of a bank request crossing clk_q to clk_f and back.")
CASES["reset_start"] = (case_reset_start, 114, "wide",
                        "rst_f_n alone at its minimum length from the simulator's random start state.")
CASES["sync"] = (case_sync, 109, "echo", "Sync pulses at every phase, a weight write pending across lost frames.")
CASES["us_gap"] = (case_us_gap, 110, "echo", "A long us_valid gap during adaptation.")
CASES["bins"] = (case_bins, 111, "wide", "Adaptation at STEP_MIN over every bin and its edges, echo differing by bin.")

PLANT_WORDS = {"bins": bin_echo_words()}


def run_case(name, trace=None, fields=TRACE_FIELDS, e_valid_at_write=False):
    script, seed, envelope, description = CASES[name]
    driver = Driver(name, seed, envelope, e_valid_at_write=e_valid_at_write,
                    plant_word=PLANT_WORDS.get(name, ECHO_WORD))
    driver.res_valid = []
    tracer = None
    if trace:
        tracer = Tracer(trace, fields)

    def hook(model, out, activity):
        driver.res_valid.append(model.sub.res_valid)
        if tracer is not None:
            tracer(model, out, activity)

    driver.block.tracer = hook
    driver.run(script)
    if tracer is not None:
        tracer.close()
    return driver, description


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", help="run only this case (repeatable)")
    parser.add_argument("--trace", action="store_true", help="write build/model/NAME.trace")
    parser.add_argument("--fields", default=",".join(TRACE_FIELDS), help="trace columns, comma separated")
    parser.add_argument("--e-valid-at-write", action="store_true",
                        help="gate each LMS write with E's valid bit in the write cycle")
    parser.add_argument("--out", default=CASE_DIR, help="directory for the case files")
    parser.add_argument("--no-write", action="store_true", help="run without writing case files")
    args = parser.parse_args()

    names = args.case or list(CASES)
    fields = tuple(args.fields.split(","))
    total = 0
    for name in names:
        trace = None
        if args.trace:
            os.makedirs(BUILD_DIR, exist_ok=True)
            trace = os.path.join(BUILD_DIR, name + ".trace")
        driver, description = run_case(name, trace, fields, args.e_valid_at_write)
        if not args.no_write:
            driver.write(description, args.out)
        total += driver.t
        print("%-10s %6d cycles" % (name, driver.t))
        for t, text in driver.events:
            print("    %6d  %s" % (t, text))
        for key, value in driver.figures.items():
            print("    %s = %s" % (key, value))
    print("total      %6d cycles" % total)


if __name__ == "__main__":
    main()
