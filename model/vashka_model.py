"""Bit-exact, cycle-accurate reference model of vashka_src."""

import math

TAPS = 4
STEP_MIN = 7
STEP_MAX = 15
ALIGN = 15
ID_VALUE = 0x53524301

ADAPT, DRAIN, FROZEN = 0, 1, 2
IDLE, RECEIVE, WAIT_BANK, RESPOND = 0, 1, 2, 3
STATE_NAMES = {ADAPT: "ADAPT", DRAIN: "DRAIN", FROZEN: "FROZEN"}
PARSER_NAMES = {IDLE: "IDLE", RECEIVE: "RECEIVE", WAIT_BANK: "WAIT_BANK", RESPOND: "RESPOND"}

OK, BAD_OPCODE, BAD_ADDRESS, RANGE, NOT_FROZEN, BUSY, READ_ONLY = range(7)
PACKET_BYTES = {0x1: 5, 0x2: 1, 0x3: 10, 0x4: 2}

REG_ID, REG_CONTROL, REG_STATUS, REG_NCO_FREQ, REG_DELAY, REG_STEP = range(6)
RESET_CONFIG = {"control": 0, "nco_freq": 0, "delay": 2, "step": 10}

ZERO_WORD = (0, 0, 0, 0)
MASK32 = (1 << 32) - 1

SINE = [int(math.floor(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)) for k in range(256)]


# Value helpers
#
# None stands for an unknown value: a register that has not been loaded from defined values
# since power-up, or an SRAM word that has never been written. Control bits are 0, 1 or None.

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def sat16(value):
    return sat(value, 16)


def sat14(value):
    return sat(value, 14)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def AND(*bits):
    if any(bit == 0 for bit in bits):
        return 0
    if any(bit is None for bit in bits):
        return None
    return 1


def NOT(bit):
    return None if bit is None else 1 - bit


def EQ(a, b):
    return None if a is None or b is None else int(a == b)


def merge(a, b):
    if a == b:
        return a
    if isinstance(a, list) and isinstance(b, list) and len(a) == len(b):
        return [merge(x, y) for x, y in zip(a, b)]
    return None


def pick(select, a, b):
    if select == 1:
        return a
    if select == 0:
        return b
    return merge(a, b)


def nco_sin(n):
    quadrant = n >> 8
    k = n & 255
    if quadrant == 0:
        return SINE[k]
    if quadrant == 1:
        return SINE[255 - k]
    if quadrant == 2:
        return -SINE[k]
    return -SINE[255 - k]


def nco_cos(n):
    return nco_sin((n + 256) & 1023)


def isqrt_bin(word):
    if word is None:
        return None
    square = word[0] * word[0] + word[1] * word[1]
    return (math.isqrt(square) * 362) >> 16


def basis(i, q):
    m2 = i * i + q * q
    m4 = (m2 * m2) >> 22
    return (sat16((i * m2) >> 19), sat16((q * m2) >> 19), sat16((i * m4) >> 21), sat16((q * m4) >> 21))


def word_to_int(word):
    value = 0
    for k, field in enumerate(word):
        value |= (field & 0xFFFF) << (16 * k)
    return value


def int_to_word(value):
    return tuple(signed((value >> (16 * k)) & 0xFFFF, 16) for k in range(4))


def tap_sum(psi, weight):
    p1i, p1q, p2i, p2q = psi
    w3i, w3q, w5i, w5q = weight
    s_i = (w3i * p1i - w3q * p1q) + (w5i * p2i - w5q * p2q)
    s_q = (w3i * p1q + w3q * p1i) + (w5i * p2q + w5q * p2i)
    return (s_i, s_q)


def decimate(taps):
    if any(value is None for value in taps):
        return None
    return tuple(sat16((-taps[0][k] + 9 * taps[2][k] + 16 * taps[3][k] + 9 * taps[4][k] - taps[6][k]) >> 5)
                 for k in range(2))


def lms_word(weight, psi, error, step):
    if weight is None or psi is None or error is None or step is None:
        return None
    s_i = -1 if error[0] < 0 else 1
    s_q = -1 if error[1] < 0 else 1
    w3i, w3q, w5i, w5q = weight
    p1i, p1q, p2i, p2q = psi
    return (sat16(w3i + ((s_i * p1i + s_q * p1q) >> step)),
            sat16(w3q + ((s_q * p1i - s_i * p1q) >> step)),
            sat16(w5i + ((s_i * p2i + s_q * p2q) >> step)),
            sat16(w5q + ((s_q * p2i - s_i * p2q) >> step)))


def sram_write(memory, enable, address, data):
    if enable == 0:
        return
    if address is None:
        for k in range(len(memory)):
            memory[k] = merge(memory[k], data)
    elif enable is None:
        memory[address] = merge(memory[address], data)
    else:
        memory[address] = data


def sram_read(memory, enable, address, held):
    if enable == 0:
        return held
    word = None if address is None else memory[address]
    return word if enable == 1 else merge(held, word)


# Port words

class Pins:
    __slots__ = ("rst_f_n", "rst_h_n", "rst_q_n", "sync_in", "env_valid", "env_cfg", "env_i", "env_q",
                 "us_valid", "us_i", "us_q")

    def __init__(self, **fields):
        for name in self.__slots__:
            setattr(self, name, fields.get(name, 0))

    @classmethod
    def decode(cls, word):
        return cls(rst_f_n=word & 1, rst_h_n=word >> 1 & 1, rst_q_n=word >> 2 & 1, sync_in=word >> 3 & 1,
                   env_valid=word >> 4 & 1, env_cfg=word >> 5 & 1, env_i=word >> 6 & 0xFFF,
                   env_q=word >> 18 & 0xFFF, us_valid=word >> 30 & 1, us_i=word >> 31 & 0x3FFF,
                   us_q=word >> 45 & 0x3FFF)

    def encode(self):
        return (self.rst_f_n | self.rst_h_n << 1 | self.rst_q_n << 2 | self.sync_in << 3
                | self.env_valid << 4 | self.env_cfg << 5 | (self.env_i & 0xFFF) << 6
                | (self.env_q & 0xFFF) << 18 | self.us_valid << 30 | (self.us_i & 0x3FFF) << 31
                | (self.us_q & 0x3FFF) << 45)

    def copy(self):
        return Pins(**{name: getattr(self, name) for name in self.__slots__})


class Unit:
    """Register state of one unit; next values are collected and committed after every unit has run."""

    def commit(self, values):
        self.__dict__.update(values)

    def merged(self, values):
        return {name: merge(getattr(self, name), value) for name, value in values.items()}


# Clock and reset

class ClockReset(Unit):
    def __init__(self):
        self.rf1 = self.rf2 = self.rh1 = self.rh2 = self.rq1 = self.rq2 = None
        self.cnt = self.q_div = self.h_div = self.phase = None
        self.sync_r = self.hold = self.synced = self.lost = None

    @property
    def frame_lost(self):
        return None if self.lost is None else int(self.lost != 0)

    def assert_async(self, pins):
        if pins.rst_f_n == 0:
            self.rf1 = self.rf2 = self.rh1 = self.rh2 = self.rq1 = self.rq2 = 0

    def next(self, pins):
        n = {}
        pin_f = pins.rst_f_n
        n["rf1"] = pin_f
        n["rf2"] = self.rf1 if pin_f else 0

        # divider
        if self.rf2 == 1:
            cnt, hold, sync_r = self.cnt, self.hold, self.sync_r
            start = hold == 0 and sync_r == 1 and cnt != 2
            stay = hold != 0 or start
            cnt_next = cnt if stay else (cnt + 1) & 3
            if hold:
                n["hold"] = hold - 1
            else:
                n["hold"] = (((cnt - 2) & 3) - 1) if start else 0
            if start:
                n["lost"] = 5
            elif cnt == 3 and not stay and self.lost:
                n["lost"] = self.lost - 1
            else:
                n["lost"] = self.lost
            n["sync_r"] = pins.sync_in
            n["synced"] = 1 if (self.synced or sync_r) else 0
        else:
            cnt_next = 3
            n["hold"] = 0
            n["lost"] = 0
            n["sync_r"] = 0
            n["synced"] = 0
        n["cnt"] = cnt_next
        n["phase"] = cnt_next
        n["q_div"] = 1 if cnt_next in (0, 1) else 0
        n["h_div"] = 1 - (cnt_next & 1)
        h_edge = self.h_div == 0 and n["h_div"] == 1
        q_edge = self.q_div == 0 and n["q_div"] == 1

        # domain synchronisers
        if h_edge:
            n["rh1"] = pins.rst_h_n if pin_f else 0
            n["rh2"] = self.rh1 if pin_f else 0
        if q_edge:
            n["rq1"] = pins.rst_q_n if pin_f else 0
            n["rq2"] = self.rq1 if pin_f else 0
        return n, h_edge, q_edge


# Ingress, parser and configuration

class Ingress(Unit):
    def __init__(self, taps):
        self.taps = taps
        self.p_i = self.p_q = None
        self.p_valid = self.p_cfg = self.p_synced = None
        self.state = None
        self.packet = None
        self.rsp_valid = None
        self.rsp_data = None
        self.rsp_bytes = None
        self.rsp_index = None
        self.bank_req = None
        self.bank_req_write = self.bank_req_bank = self.bank_req_bin = self.bank_req_word = None
        self.control = self.nco_freq = self.delay = self.step = None
        self.overrun = self.truncated = self.framing = None

    @property
    def freeze_req(self):
        return None if self.control is None else self.control & 1

    def sample(self):
        envelope = AND(self.p_valid, NOT(self.p_cfg), self.p_synced)
        if envelope == 1:
            return (signed(self.p_i, 12), signed(self.p_q, 12))
        if envelope == 0:
            return (0, 0)
        return None

    def config_word(self):
        return AND(self.p_valid, self.p_cfg, self.p_synced)

    def next(self, top, pins):
        n = {"p_i": pins.env_i, "p_q": pins.env_q}
        if top.cr.rq2 == 0:
            n.update(p_valid=0, p_cfg=0, p_synced=0, state=IDLE, packet=(), rsp_valid=0, rsp_data=0, rsp_bytes=(),
                     rsp_index=0, bank_req=0, overrun=0, truncated=0, framing=0, **RESET_CONFIG)
            return n
        n.update(p_valid=pins.env_valid, p_cfg=pins.env_cfg, p_synced=top.ho.synced)

        word = self.config_word()
        assert word is not None and self.state is not None, "parser state unknown out of reset"
        byte = self.p_i & 0xFF if word else None
        start = self.p_i >> 8 & 1 if word else None
        events = {"overrun": 0, "truncated": 0, "framing": 0}
        clear_sticky = False

        if self.state == RESPOND:
            if word:
                events["overrun"] = 1
            if self.rsp_index < len(self.rsp_bytes):
                n["rsp_data"] = self.rsp_bytes[self.rsp_index]
                n["rsp_index"] = self.rsp_index + 1
            else:
                n["rsp_valid"] = 0
                n["state"] = IDLE
        elif self.state == WAIT_BANK:
            if word:
                events["overrun"] = 1
            if self.bank_req == 1 and top.ho.bank_done == 1:
                n["bank_req"] = 0
                opcode = 0x3 if self.bank_req_write else 0x4
                reply = [opcode << 4 | OK]
                if not self.bank_req_write:
                    value = top.ho.bank_done_word
                    if value is None:
                        reply += [None] * 8
                    else:
                        reply += list(word_to_int(value).to_bytes(8, "little"))
                self.start_response(n, reply)
        elif word:
            packet = None
            if start:
                if self.state == RECEIVE:
                    events["truncated"] = 1
                packet = (byte,)
            elif self.state == IDLE:
                events["framing"] = 1
                n["state"] = IDLE
            else:
                packet = self.packet + (byte,)
            if packet is not None:
                length = PACKET_BYTES.get(packet[0] >> 4, 1)
                if len(packet) < length:
                    n["state"] = RECEIVE
                    n["packet"] = packet
                else:
                    n["packet"] = ()
                    clear_sticky = self.execute(top, n, packet)

        for name, event in events.items():
            old = 0 if clear_sticky else getattr(self, name)
            n[name] = 1 if (old or event) else 0
        return n

    def start_response(self, n, reply):
        n["state"] = RESPOND
        n["rsp_valid"] = 1
        n["rsp_data"] = reply[0]
        n["rsp_bytes"] = tuple(reply)
        n["rsp_index"] = 1

    def register_value(self, top, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            bits = [top.ho.frozen, top.ho.sweeping, top.tw.window_valid, top.ho.synced,
                    self.overrun, self.truncated, self.framing]
            if any(bit is None for bit in bits):
                return None
            return sum(bit << k for k, bit in enumerate(bits))
        if address == REG_NCO_FREQ:
            return self.nco_freq
        if address == REG_DELAY:
            return self.delay
        return self.step

    def execute(self, top, n, packet):
        opcode = packet[0] >> 4
        low = packet[0] & 0xF
        clear_sticky = False

        if opcode == 0x1:
            value = int.from_bytes(bytes(packet[1:5]), "little")
            if low > REG_STEP:
                status = BAD_ADDRESS
            elif low in (REG_ID, REG_STATUS):
                status = READ_ONLY
            elif low == REG_CONTROL:
                status = RANGE if value >> 1 else OK
            elif low == REG_DELAY:
                status = OK if 2 <= value <= 1000 else RANGE
            elif low == REG_STEP:
                status = OK if STEP_MIN <= value <= STEP_MAX else RANGE
            else:
                status = OK
            if status == OK:
                name = {REG_CONTROL: "control", REG_NCO_FREQ: "nco_freq", REG_DELAY: "delay",
                        REG_STEP: "step"}[low]
                n[name] = value
            self.start_response(n, [opcode << 4 | status])

        elif opcode == 0x2:
            if low > REG_STEP:
                self.start_response(n, [opcode << 4 | BAD_ADDRESS])
            else:
                value = self.register_value(top, low)
                data = [None] * 4 if value is None else list(value.to_bytes(4, "little"))
                self.start_response(n, [opcode << 4 | OK] + data)
                clear_sticky = low == REG_STATUS

        elif opcode in (0x3, 0x4):
            bank = low & 3
            if low >> 2 or bank >= self.taps:
                status = BAD_ADDRESS
            elif top.ho.sweeping != 0:
                assert top.ho.sweeping == 1
                status = BUSY
            elif opcode == 0x3 and top.ho.frozen != 1:
                assert top.ho.frozen is not None
                status = NOT_FROZEN
            else:
                status = OK
            if status == OK:
                n["bank_req"] = 1
                n["bank_req_write"] = int(opcode == 0x3)
                n["bank_req_bank"] = bank
                n["bank_req_bin"] = packet[1]
                if opcode == 0x3:
                    n["bank_req_word"] = int_to_word(int.from_bytes(bytes(packet[2:10]), "little"))
                n["state"] = WAIT_BANK
            else:
                self.start_response(n, [opcode << 4 | status])

        else:
            self.start_response(n, [opcode << 4 | BAD_OPCODE])
        return clear_sticky


# Basis generator

class BasisGen(Unit):
    def __init__(self):
        self.s1 = None
        self.s2 = None
        self.psi = None

    def next(self, top):
        n = {}
        x = top.ing.sample()
        n["s1"] = None if x is None else (x[0], x[1], x[0] * x[0] + x[1] * x[1])
        if self.s1 is None:
            n["s2"] = None
        else:
            i, q, m2 = self.s1
            n["s2"] = (i, q, i * m2, q * m2, (m2 * m2) >> 22)
        if self.s2 is None:
            n["psi"] = None
        else:
            i, q, p1i, p1q, m4 = self.s2
            n["psi"] = (sat16(p1i >> 19), sat16(p1q >> 19), sat16((i * m4) >> 21), sat16((q * m4) >> 21))
        return n


# Delay line

class DelayLine(Unit):
    def __init__(self):
        self.memory = [None] * 1024
        self.wp = self.fill = self.stable = self.d_prev = None
        self.rd_data = None
        self.rd_ok = self.dlo_ok = None
        self.dlo = None

    def next(self, top):
        n = {}
        write = None
        delay = top.ing.delay
        lost = top.ho.lost
        ra = None if self.wp is None or delay is None else (self.wp - delay) & 1023
        n["rd_data"] = None if ra is None else self.memory[ra]
        n["dlo"] = self.rd_data
        if top.cr.rq2 == 0:
            n.update(wp=0, fill=0, stable=0, d_prev=0, rd_ok=0, dlo_ok=0)
            return n, write
        ok = int(self.fill >= delay + 4 and self.stable >= 4 and delay == self.d_prev)
        write = (self.wp, top.bg.psi)
        n["wp"] = (self.wp + 1) & 1023
        n["d_prev"] = delay
        n["stable"] = 0 if delay != self.d_prev else min(self.stable + 1, 4)
        n["fill"] = pick(lost, 0, min(self.fill + 1, 1024))
        n["rd_ok"] = AND(ok, NOT(lost))
        n["dlo_ok"] = AND(self.rd_ok, NOT(lost))
        return n, write


# Tap window

class TapWindow(Unit):
    DEPTH = ALIGN + TAPS

    def __init__(self):
        self.stage_word = [None] * 5
        self.stage_ok = [None] * 5
        self.w_word = [None] * self.DEPTH
        self.w_bin = [None] * self.DEPTH
        self.w_ok = [None] * self.DEPTH

    @property
    def window_valid(self):
        return self.w_ok[0]

    def tap(self, p):
        valid = self.w_ok[0]
        return pick(valid, self.w_word[p], ZERO_WORD), pick(valid, self.w_bin[p], 0)

    def aligned(self, p):
        k = ALIGN + p
        ok = self.w_ok[k]
        return pick(ok, self.w_word[k], ZERO_WORD), pick(ok, self.w_bin[k], 0), ok

    def next(self, top):
        n = {}
        n["stage_word"] = [top.dl.dlo] + self.stage_word[:4]
        n["w_word"] = [self.stage_word[4]] + self.w_word[:-1]
        n["w_bin"] = [isqrt_bin(self.stage_word[4])] + self.w_bin[:-1]
        stage_ok = [top.dl.dlo_ok] + self.stage_ok[:4]
        w_ok = [self.stage_ok[4]] + self.w_ok[:-1]
        clear = 1 if top.cr.rq2 == 0 else top.ho.lost
        n["stage_ok"] = [pick(clear, 0, ok) for ok in stage_ok]
        n["w_ok"] = [pick(clear, 0, ok) for ok in w_ok]
        return n


# Weight engine

class WeightEngine(Unit):
    def __init__(self, taps, plant_word=None):
        self.taps = taps
        self.plant_word = plant_word
        self.banks = [[None] * 256 for _ in range(taps)]
        self.rdata = [None] * taps
        self.sweeping = self.sweep_bin = self.sweep_clean = None
        self.bank_done = None
        self.bank_done_word = None
        self.access = None
        self.access_read = None
        self.access_bank = None
        self.mac_a_word = self.mac_a_bank = self.mac_a_valid = None
        self.mac_b_word = self.mac_b_weight = self.mac_b_valid = None
        self.mac_c = self.mac_c_valid = None
        self.mac_d = self.mac_d_valid = None
        self.sum = self.sum_valid = None
        self.acc = self.acc_valid = None
        self.fs = None
        self.fs_valid = None
        self.swept_before = None
        self.activity = ()

    def sweep_word(self):
        if self.plant_word is None:
            return ZERO_WORD
        if isinstance(self.plant_word[0], tuple):
            return None if self.sweep_bin is None else self.plant_word[self.sweep_bin]
        return self.plant_word

    def next(self, top):
        n = {}
        phase = top.cr.phase
        lost = top.cr.frame_lost
        sweeping = self.sweeping
        ing = top.ing
        lms = top.lms
        reads = {}
        writes = []
        activity = []
        packet_enable = 0

        # bank schedule
        for bank in range(self.taps):
            if phase is None:
                reads[bank] = (None, None)
                writes.append((bank, None, None, None))
                continue
            slot = (phase - bank) & 3
            if slot == 0:
                reads[bank] = (1, top.tw.tap(bank)[1])
                activity.append((bank, "mac", reads[bank][1]))
            elif slot == 1:
                enable = lms.read_enable(bank)
                reads[bank] = (enable, lms.cap_bin[bank])
                if enable != 0:
                    activity.append((bank, "lms_rd", lms.cap_bin[bank]))
            elif slot == 2:
                sweep_enable = AND(sweeping, NOT(lost))
                sweep_word = self.sweep_word()
                if sweep_enable != 0:
                    writes.append((bank, sweep_enable, self.sweep_bin, sweep_word))
                    activity.append((bank, "sweep", self.sweep_bin))
                enable = AND(ing.bank_req, NOT(self.bank_done), NOT(sweeping), NOT(lost),
                             EQ(ing.bank_req_bank, bank))
                if enable != 0:
                    packet_enable = enable
                    n["access_read"] = NOT(ing.bank_req_write)
                    n["access_bank"] = bank
                    if ing.bank_req_write == 1:
                        if self.plant_word is None:
                            writes.append((bank, enable, ing.bank_req_bin, ing.bank_req_word))
                        activity.append((bank, "pkt_wr", ing.bank_req_bin))
                    else:
                        reads[bank] = (enable, ing.bank_req_bin)
                        activity.append((bank, "pkt_rd", ing.bank_req_bin))
            else:
                enable = lms.write_enable(bank, top)
                if self.plant_word is not None:
                    enable = 0
                if enable != 0:
                    writes.append((bank, enable, lms.wr_bin[bank], lms.wr_word[bank]))
                    activity.append((bank, "lms_wr", lms.wr_bin[bank]))
        n["activity"] = tuple(activity)
        n["rdata"] = [sram_read(self.banks[b], *reads[b], self.rdata[b]) if b in reads else self.rdata[b]
                      for b in range(self.taps)]

        # packet handshake
        n["access"] = packet_enable
        if self.access == 1 and self.access_read == 1:
            n["bank_done_word"] = self.rdata[self.access_bank]
        done_else = pick(EQ(ing.bank_req, 0), 0, self.bank_done)
        n["bank_done"] = pick(self.access, 1, done_else)

        # sweep
        # sweep_clean resets to 0, so the first sweep frame also covers bin 0 of banks 0 and 1.
        if phase == 1:
            n["sweep_clean"] = 1
        else:
            n["sweep_clean"] = pick(lost, 0, self.sweep_clean)
        advance = AND(EQ(phase, 1), sweeping, self.sweep_clean, NOT(lost))
        if advance == 1:
            n["sweep_bin"] = (self.sweep_bin + 1) & 255
            if self.sweep_bin == 255:
                n["sweeping"] = 0
        elif advance is None:
            n["sweep_bin"] = None
            n["sweeping"] = None

        # MAC pipeline
        word, _ = top.tw.tap(phase) if phase is not None and phase < self.taps else (ZERO_WORD, 0)
        n["mac_a_word"] = word
        n["mac_a_bank"] = phase
        n["mac_a_valid"] = AND(top.tw.window_valid, int(phase is not None and phase < self.taps))
        n["mac_b_word"] = self.mac_a_word
        if self.mac_a_bank is None:
            n["mac_b_weight"] = None
        elif self.mac_a_bank < self.taps:
            n["mac_b_weight"] = self.rdata[self.mac_a_bank]
        else:
            n["mac_b_weight"] = ZERO_WORD
        n["mac_b_valid"] = self.mac_a_valid
        n["mac_c"] = (self.mac_b_word, self.mac_b_weight)
        n["mac_c_valid"] = self.mac_b_valid
        n["mac_d"] = self.mac_c
        n["mac_d_valid"] = self.mac_c_valid
        if self.mac_d is None or self.mac_d[0] is None or self.mac_d[1] is None:
            n["sum"] = None
        else:
            n["sum"] = tap_sum(*self.mac_d)
        n["sum_valid"] = self.mac_d_valid

        # accumulator and frame sum
        if phase == 1:
            n["acc"] = self.sum
            n["acc_valid"] = self.sum_valid
            # the frame's reads must all come after the last sweep write, so the sweep must also
            # have been off at the previous frame sum
            valid = AND(self.acc_valid, NOT(sweeping), NOT(self.swept_before), NOT(lost))
            n["swept_before"] = sweeping
            total = None if self.acc is None else tuple(sat16(v >> 14) for v in self.acc)
            n["fs"] = pick(valid, total, (0, 0))
            n["fs_valid"] = valid
        elif phase is None:
            n["acc"] = None
        else:
            n["acc"] = None if self.acc is None or self.sum is None else \
                tuple(wrap(a + s, 36) for a, s in zip(self.acc, self.sum))

        if top.cr.rf2 == 0:
            n.update(sweeping=1, swept_before=1, sweep_bin=0, sweep_clean=0, bank_done=0, access=0, mac_a_valid=0,
                     mac_b_valid=0, mac_c_valid=0, mac_d_valid=0, sum_valid=0, acc_valid=0, fs_valid=0)
        return n, writes


# Interpolators

class InterpStage1(Unit):
    def __init__(self):
        self.x1 = [None] * 6
        self.x1_valid = [None] * 6
        self.br1_a = self.br1_b = None
        self.br1_valid = None
        self.z1 = None
        self.z1_valid = None

    def next_q(self, top):
        we = top.we
        n = {"x1": [we.fs] + self.x1[:5]}
        x = self.x1
        n["br1_a"] = x[3]
        if any(value is None for value in x):
            n["br1_b"] = None
        else:
            n["br1_b"] = tuple(sat16((3 * x[0][k] - 25 * x[1][k] + 150 * x[2][k] + 150 * x[3][k]
                                      - 25 * x[4][k] + 3 * x[5][k]) >> 8) for k in range(2))
        if top.cr.rq2 == 0:
            n["x1_valid"] = [0] * 6
            n["br1_valid"] = 0
        else:
            n["x1_valid"] = [we.fs_valid] + self.x1_valid[:5]
            n["br1_valid"] = AND(*self.x1_valid)
        return n

    def next_h(self, top):
        select_a = EQ(top.cr.phase, 1)
        n = {"z1": pick(select_a, self.br1_a, self.br1_b)}
        n["z1_valid"] = 0 if top.cr.rh2 == 0 else self.br1_valid
        return n


class InterpStage2(Unit):
    def __init__(self):
        self.zd = [None] * 3
        self.zd_valid = [None] * 3
        self.br2_a = self.br2_b = None
        self.br2_valid = None
        self.c = None
        self.c_valid = None

    def next_h(self, top):
        s1 = top.i1
        z = [s1.z1] + self.zd
        n = {"zd": z[:3], "br2_a": self.zd[1]}
        if any(value is None for value in z):
            n["br2_b"] = None
        else:
            n["br2_b"] = tuple(sat16((-z[0][k] + 9 * z[1][k] + 9 * z[2][k] - z[3][k]) >> 4) for k in range(2))
        if top.cr.rh2 == 0:
            n["zd_valid"] = [0] * 3
            n["br2_valid"] = 0
        else:
            n["zd_valid"] = [s1.z1_valid] + self.zd_valid[:2]
            n["br2_valid"] = AND(s1.z1_valid, *self.zd_valid)
        return n

    def next_f(self, top):
        phase = top.cr.phase
        even = None if phase is None else 1 - (phase & 1)
        n = {"c": pick(even, self.br2_a, self.br2_b)}
        # BR2 counts only while the clk_h domain is out of reset, so a sample that stage 2 held
        # across rst_f_n, while its clock was stopped, is not taken after the restart.
        n["c_valid"] = 0 if top.cr.rf2 == 0 else AND(self.br2_valid, NOT(top.cr.frame_lost), top.cr.rh2)
        return n


# NCO and mixer

class NcoMixer(Unit):
    def __init__(self):
        self.phase = None
        self.n1 = None
        self.n1_est = None
        self.n1_valid = None
        self.cs = None
        self.cs_est = None
        self.cs_valid = None
        self.half = None
        self.half_valid = None
        self.products = None
        self.products_valid = None
        self.m = None
        self.m_valid = None
        self.cs_delay = [None] * 4

    @property
    def cos_sin(self):
        return self.cs_delay[3]

    def next(self, top):
        n = {}
        # configuration reads as its reset value while the clk_q domain is in reset
        freq = pick(top.cr.rq2, top.ing.nco_freq, 0)
        c = top.i2
        if top.cr.rf2 == 0:
            n["phase"] = 0
        else:
            n["phase"] = None if self.phase is None or freq is None else (self.phase + freq) & MASK32
        n["n1"] = None if self.phase is None else self.phase >> 22
        n["n1_est"] = c.c
        n["cs"] = None if self.n1 is None else (nco_cos(self.n1), nco_sin(self.n1))
        n["cs_est"] = self.n1_est
        n["half"] = None if self.cs is None or self.cs_est is None else (self.cs, self.cs_est)
        if self.half is None:
            n["products"] = None
        else:
            (cos, sin), (e_i, e_q) = self.half
            n["products"] = (e_i * cos, e_q * sin, e_i * sin, e_q * cos)
        if self.products is None:
            n["m"] = None
        else:
            a, b, c_, d = self.products
            n["m"] = (sat16((a - b) >> 15), sat16((c_ + d) >> 15))
        n["cs_delay"] = [self.cs] + self.cs_delay[:3]
        if top.cr.rf2 == 0:
            n.update(n1_valid=0, cs_valid=0, half_valid=0, products_valid=0, m_valid=0)
        else:
            n.update(n1_valid=c.c_valid, cs_valid=self.n1_valid, half_valid=self.cs_valid,
                     products_valid=self.half_valid, m_valid=self.products_valid)
        return n


# Subtractor

class Subtractor(Unit):
    def __init__(self):
        self.u = None
        self.u_valid = None
        self.k = None
        self.k_valid = None
        self.res_valid = None

    def next(self, top, pins):
        n = {"u": (signed(pins.us_i, 14), signed(pins.us_q, 14))}
        mixer = top.nco
        if self.u is None:
            n["k"] = None
        else:
            estimate = pick(mixer.m_valid, None if mixer.m is None else (mixer.m[0] >> 2, mixer.m[1] >> 2), (0, 0))
            n["k"] = None if estimate is None else (sat14(self.u[0] - estimate[0]), sat14(self.u[1] - estimate[1]))
        if top.cr.rf2 == 0:
            n.update(u_valid=0, k_valid=0, res_valid=0)
        else:
            n.update(u_valid=pins.us_valid, k_valid=self.u_valid, res_valid=AND(self.u_valid, mixer.m_valid))
        return n


# LMS update and freeze control

class LmsUpdate(Unit):
    GATED = ("dc1", "dc1_valid", "dc2", "dc2_valid", "dc", "dc_valid", "s1", "s1_valid", "d1", "d1_valid",
             "s2", "s2_valid", "d2", "d2_valid", "e", "e_valid", "cap_bin", "cap_word", "cap_ok", "cap_active",
             "rd_pend", "got", "wr_bin", "wr_word", "wr_pend")
    VALIDS = ("dc1_valid", "dc2_valid", "dc_valid", "s1_valid", "d1_valid", "s2_valid", "d2_valid", "e_valid")

    def __init__(self, taps, e_valid_at_write=False):
        self.taps = taps
        self.e_valid_at_write = e_valid_at_write
        self.state = None
        self.was_frozen = None
        self.dc1 = self.dc2 = self.dc = None
        self.dc1_valid = self.dc2_valid = self.dc_valid = None
        self.s1 = [None] * 7
        self.s1_valid = [None] * 7
        self.s2 = [None] * 7
        self.s2_valid = [None] * 7
        self.d1 = self.d2 = self.e = None
        self.d1_valid = self.d2_valid = self.e_valid = None
        self.cap_bin = [None] * taps
        self.cap_word = [None] * taps
        self.cap_ok = [None] * taps
        self.cap_active = [None] * taps
        self.rd_pend = [None] * taps
        self.got = [None] * taps
        self.wr_bin = [None] * taps
        self.wr_word = [None] * taps
        self.wr_pend = [None] * taps

    @property
    def frozen(self):
        return EQ(self.state, FROZEN)

    def read_enable(self, bank):
        return self.rd_pend[bank]

    def write_enable(self, bank, top):
        enable = AND(self.wr_pend[bank], NOT(top.we.sweeping), NOT(top.cr.frame_lost))
        if self.e_valid_at_write:
            enable = AND(enable, self.e_valid)
        return enable

    def next_state(self, phase, freeze):
        state = self.state
        if phase == 3:
            if state == ADAPT and freeze:
                return DRAIN
            if state == FROZEN and not freeze:
                return ADAPT
        elif phase == 2 and state == DRAIN:
            return FROZEN
        return state

    def next(self, top):
        phase = top.cr.phase
        reset = top.cr.rf2 == 0
        n = {}

        # freeze control on the free-running clock
        freeze = pick(top.cr.rq2, top.ing.freeze_req, 0)
        if reset:
            n["state"] = ADAPT
        elif self.state is None or phase is None:
            n["state"] = None
        elif freeze is None:
            n["state"] = merge(self.next_state(phase, 0), self.next_state(phase, 1))
        else:
            n["state"] = self.next_state(phase, freeze)
        n["was_frozen"] = 0 if reset else EQ(self.state, FROZEN)
        gate = NOT(EQ(self.state, FROZEN))
        if gate == 0:
            return n

        g = {}
        sub = top.sub
        nco = top.nco

        # downconversion
        cos_sin = nco.cos_sin
        g["dc1"] = None if sub.k is None or cos_sin is None else (sub.k, cos_sin)
        g["dc1_valid"] = sub.res_valid
        if self.dc1 is None:
            g["dc2"] = None
        else:
            (k_i, k_q), (cos, sin) = self.dc1
            g["dc2"] = (k_i * cos + k_q * sin, k_q * cos - k_i * sin)
        g["dc2_valid"] = self.dc1_valid
        g["dc"] = None if self.dc2 is None else (sat16(self.dc2[0] >> 13), sat16(self.dc2[1] >> 13))
        g["dc_valid"] = self.dc2_valid

        # decimators and error sample
        g["s1"] = [self.dc] + self.s1[:6]
        g["s1_valid"] = [self.dc_valid] + self.s1_valid[:6]
        even = None if phase is None else 1 - (phase & 1)
        g["d1"] = pick(even, decimate(self.s1), self.d1)
        g["d1_valid"] = pick(even, AND(*self.s1_valid), self.d1_valid)
        odd = NOT(even)
        g["s2"] = pick(odd, [self.d1] + self.s2[:6], self.s2)
        g["s2_valid"] = pick(odd, [self.d1_valid] + self.s2_valid[:6], self.s2_valid)
        phase2 = EQ(phase, 2)
        g["d2"] = pick(phase2, decimate(self.s2), self.d2)
        g["d2_valid"] = pick(phase2, AND(*self.s2_valid), self.d2_valid)
        phase1 = EQ(phase, 1)
        g["e"] = pick(phase1, self.d2, self.e)
        g["e_valid"] = pick(phase1, self.d2_valid, self.e_valid)

        # read-modify-write per bank
        # Each read and write request is a one-cycle pulse behind its capture or update edge, so
        # nothing is re-issued from registers that the closed clock gate holds while frozen. The
        # write carries the valid bit of the error sample that made it, because bank 3 is written
        # one cycle after E has reloaded (e_valid_at_write selects E's bit in the write cycle).
        active = EQ(self.state, ADAPT)

        # STEP reads as its reset value while the clk_q domain is in reset
        step = pick(top.cr.rq2, top.ing.step, RESET_CONFIG["step"])
        for name in ("cap_bin", "cap_word", "cap_ok", "cap_active", "rd_pend", "got", "wr_bin", "wr_word",
                     "wr_pend"):
            g[name] = list(getattr(self, name))
        for bank in range(self.taps):
            if phase is None:
                for name in ("cap_bin", "cap_word", "cap_ok", "cap_active", "rd_pend", "got", "wr_bin",
                             "wr_word", "wr_pend"):
                    g[name][bank] = None
                continue
            slot = (phase - bank) & 3
            if slot == 0:
                word, bin_, ok = top.tw.aligned(bank)
                g["cap_word"][bank] = word
                g["cap_bin"][bank] = bin_
                g["cap_ok"][bank] = ok
                g["cap_active"][bank] = active
                g["rd_pend"][bank] = active
            elif slot == 1:
                g["got"][bank] = self.rd_pend[bank]
                g["rd_pend"][bank] = 0
            elif slot == 2:
                g["wr_word"][bank] = lms_word(top.we.rdata[bank], self.cap_word[bank], self.e, step)
                g["wr_bin"][bank] = self.cap_bin[bank]
                if self.e_valid_at_write:
                    g["wr_pend"][bank] = AND(self.got[bank], self.cap_ok[bank])
                else:
                    g["wr_pend"][bank] = AND(self.got[bank], self.cap_ok[bank], self.e_valid)
                g["got"][bank] = 0
            else:
                g["wr_pend"][bank] = 0

        # first gated edge after unfreeze
        thaw = AND(self.was_frozen, gate)
        if thaw != 0:
            for name in self.VALIDS:
                cleared = [0] * 7 if isinstance(g[name], list) else 0
                g[name] = pick(thaw, cleared, g[name])

        if reset:
            g.update(dc1_valid=0, dc2_valid=0, dc_valid=0, s1_valid=[0] * 7, d1_valid=0, s2_valid=[0] * 7,
                     d2_valid=0, e_valid=0, cap_ok=[0] * self.taps, cap_active=[0] * self.taps,
                     rd_pend=[0] * self.taps, got=[0] * self.taps, wr_pend=[0] * self.taps)

        if gate is None:
            g = self.merged(g)
        n.update(g)
        return n


# Frame hand-off

class FrameHandoff(Unit):
    """clk_f status for clk_q logic, loaded at the end of every phase 2 cycle.

    No register that clk_q logic reads changes at a clk_q edge, so zero-delay simulation and the
    layout, where the divided clock arrives after clk_f, see the same values.
    """

    def __init__(self):
        self.synced = self.frozen = self.sweeping = self.lost = None
        self.bank_done = self.bank_done_word = None

    def next(self, top):
        if top.cr.rf2 == 0:
            return {"synced": 0, "frozen": 0, "sweeping": 1, "lost": 0, "bank_done": 0}
        load = EQ(top.cr.phase, 2)
        source = {"synced": top.cr.synced, "frozen": EQ(top.lms.state, FROZEN), "sweeping": top.we.sweeping,
                  "lost": top.cr.frame_lost, "bank_done": top.we.bank_done,
                  "bank_done_word": top.we.bank_done_word}
        return {name: pick(load, value, getattr(self, name)) for name, value in source.items()}


# Top level

class Outputs:
    __slots__ = ("cancel_valid", "cancel_i", "cancel_q", "rsp_valid", "rsp_data")

    def __init__(self, cancel_valid, cancel_i, cancel_q, rsp_valid, rsp_data):
        self.cancel_valid = cancel_valid
        self.cancel_i = cancel_i
        self.cancel_q = cancel_q
        self.rsp_valid = rsp_valid
        self.rsp_data = rsp_data

    def exp_word(self, idle_rsp_data=False):
        """Expected-output word of the case files; idle_rsp_data also checks rsp_data while rsp_valid is low."""
        word = 0
        if self.cancel_valid is not None:
            word |= self.cancel_valid | 1 << 48
        if self.cancel_i is not None and self.cancel_q is not None:
            word |= (self.cancel_i & 0x3FFF) << 1 | (self.cancel_q & 0x3FFF) << 15 | 1 << 49
        if self.rsp_valid is not None:
            word |= self.rsp_valid << 29 | 1 << 50
            if (self.rsp_valid == 1 or idle_rsp_data) and self.rsp_data is not None:
                word |= self.rsp_data << 30 | 1 << 51
        return word


class VashkaModel:
    """One vashka_src block, stepped one clk_f cycle at a time.

    plant_word turns the instance into the echo generator of the test cases: its clear sweep writes
    that bank word into every bin (or, given a list of 256 bank words, each bin's own word), and it
    never writes a bank by LMS or by packet.
    """

    def __init__(self, taps=TAPS, plant_word=None, e_valid_at_write=False):
        self.taps = taps
        self.cr = ClockReset()
        self.ing = Ingress(taps)
        self.bg = BasisGen()
        self.dl = DelayLine()
        self.tw = TapWindow()
        self.we = WeightEngine(taps, plant_word)
        self.i1 = InterpStage1()
        self.i2 = InterpStage2()
        self.nco = NcoMixer()
        self.sub = Subtractor()
        self.lms = LmsUpdate(taps, e_valid_at_write)
        self.ho = FrameHandoff()
        self.cycle = 0
        self.h_edge = self.q_edge = False
        self.out = None
        self.tracer = None

    def outputs(self):
        sub = self.sub
        k = sub.k
        return Outputs(AND(sub.k_valid, self.cr.rf2), None if k is None else k[0], None if k is None else k[1],
                       AND(self.ing.rsp_valid, self.cr.rq2), self.ing.rsp_data)

    def step(self, pins):
        """Run cycle self.cycle with these pins. Returns the outputs seen during the cycle."""
        if self.cycle == 0:
            assert pins.rst_f_n == 0, "every run starts with rst_f_n asserted"
        self.cr.assert_async(pins)
        out = self.outputs()
        self.out = out

        # next values, all read from the current state
        cr_next, h_edge, q_edge = self.cr.next(pins)
        updates = [(self.cr, cr_next)]
        dl_write = None
        if q_edge:
            updates.append((self.ing, self.ing.next(self, pins)))
            updates.append((self.bg, self.bg.next(self)))
            dl_next, dl_write = self.dl.next(self)
            updates.append((self.dl, dl_next))
            updates.append((self.tw, self.tw.next(self)))
            updates.append((self.i1, self.i1.next_q(self)))
        if h_edge:
            updates.append((self.i1, self.i1.next_h(self)))
            updates.append((self.i2, self.i2.next_h(self)))
        we_next, bank_writes = self.we.next(self)
        updates.append((self.we, we_next))
        updates.append((self.i2, self.i2.next_f(self)))
        updates.append((self.nco, self.nco.next(self)))
        updates.append((self.sub, self.sub.next(self, pins)))
        updates.append((self.lms, self.lms.next(self)))
        updates.append((self.ho, self.ho.next(self)))
        if self.tracer is not None:
            self.tracer(self, out, we_next["activity"])

        # commit
        for unit, values in updates:
            unit.commit(values)
        if dl_write is not None:
            self.dl.memory[dl_write[0]] = dl_write[1]
        for bank, enable, address, data in bank_writes:
            sram_write(self.we.banks[bank], enable, address, data)
        self.h_edge, self.q_edge = h_edge, q_edge
        self.cycle += 1
        return out

    # probes for the trace and the case generator

    def trace_fields(self, activity):
        cr, we, lms, ing = self.cr, self.we, self.lms, self.ing

        def pair(value, valid):
            if value is None:
                return "x" if valid != 1 else "X"
            return "%s%d,%d" % ("" if valid == 1 else "~" if valid == 0 else "?", value[0], value[1])

        banks = " ".join("%d:%s@%s" % (b, kind, "x" if address is None else address)
                         for b, kind, address in activity)
        return {
            "phase": "x" if cr.phase is None else str(cr.phase),
            "lost": "x" if cr.lost is None else str(cr.lost),
            "FS": pair(we.fs, we.fs_valid),
            "X1": pair(self.i1.x1[0], self.i1.x1_valid[0]),
            "Z1": pair(self.i1.z1, self.i1.z1_valid),
            "C": pair(self.i2.c, self.i2.c_valid),
            "M": pair(self.nco.m, self.nco.m_valid),
            "K": pair(self.sub.k, self.sub.res_valid),
            "E": pair(lms.e, lms.e_valid),
            "freeze": STATE_NAMES.get(lms.state, "x"),
            "sweep": "x" if we.sweeping is None else "%d/%s" % (we.sweeping, we.sweep_bin),
            "win": "x" if self.tw.window_valid is None else str(self.tw.window_valid),
            "banks": banks or "-",
            "parser": PARSER_NAMES.get(ing.state, "x"),
            "rsp": "x" if ing.rsp_valid is None else
                   ("%02x" % ing.rsp_data if ing.rsp_valid == 1 and ing.rsp_data is not None else "-"),
        }
