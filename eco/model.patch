diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -36,7 +36,7 @@
         words.append(tuple(int(round(v * 16384)) for v in w3 + w5))
     return words
 
-TRACE_FIELDS = ("phase", "lost", "FS", "X1", "Z1", "C", "M", "K", "E", "freeze", "sweep", "win", "banks",
+TRACE_FIELDS = ("phase", "lost", "FS", "X1", "Z1", "C", "M", "K", "B", "E", "freeze", "sweep", "win", "banks",
                 "parser", "rsp")
 
 
@@ -155,10 +155,13 @@
         self.t = 0
         self.frame_start = True
         self.responses = []
+        self.lms_writes = []
         self.events = []
         self.figures = {}
         self.deferred = 0
         self.us_random = False
+        self.us_zero = False
+        self.env_force = None
         self.idle_rsp_data = False
 
     # per-cycle machinery
@@ -168,7 +171,9 @@
 
     def choose_env(self):
         rng = self.rng
-        if self.words and not (self.interleave and rng.random() < self.interleave and self.env_on):
+        if self.env_force is not None:
+            self.env_pins, self.env_force = self.env_force, None
+        elif self.words and not (self.interleave and rng.random() < self.interleave and self.env_on):
             byte, start = self.words.popleft()
             env_i = byte | start << 8 | rng.randrange(8) << 9
             self.env_pins = (1, 1, env_i, rng.randrange(4096))
@@ -208,6 +213,8 @@
             pins.us_valid = int(self.rng.random() < 0.75)
             us_i = self.rng.randrange(-8192, 8192)
             us_q = self.rng.randrange(-8192, 8192)
+        if self.us_zero:
+            us_i = us_q = 0
         pins.us_i = us_i & 0x3FFF
         pins.us_q = us_q & 0x3FFF
         self.us.append((us_i, us_q))
@@ -216,6 +223,7 @@
         self.stim.append(pins.encode())
         self.exp.append(out.exp_word(self.idle_rsp_data))
         self.outs.append(out)
+        self.lms_writes.extend((self.t, bank) for bank, kind, _ in block.we.activity if kind == "lms_wr")
         self.t += 1
 
         # state of the coming cycle, as the script sees it
@@ -488,7 +496,7 @@
     yield from d.transact(read_reg(6), vm.BAD_ADDRESS)
     for address, value in ((vm.REG_DELAY, 1), (vm.REG_DELAY, 1001), (vm.REG_DELAY, 0xFFFFFFFF),
                            (vm.REG_STEP, vm.STEP_MIN - 1), (vm.REG_STEP, 16), (vm.REG_STEP, 0x80000007),
-                           (vm.REG_CONTROL, 2), (vm.REG_CONTROL, 0x80000001)):
+                           (vm.REG_CONTROL, 4), (vm.REG_CONTROL, 0x80000000), (vm.REG_CONTROL, 0x80000001)):
         yield from d.set_reg(address, value, vm.RANGE)
     for address, value in ((vm.REG_DELAY, 2), (vm.REG_STEP, vm.STEP_MIN), (vm.REG_CONTROL, 0)):
         got = yield from d.get_reg(address)
@@ -497,6 +505,14 @@
     yield from d.set_reg(vm.REG_STATUS, 0x7F, vm.READ_ONLY)
     d.note("BAD_OPCODE, BAD_ADDRESS, RANGE (registers kept) and READ_ONLY")
 
+    # both CONTROL bits
+    for value in (2, 3):
+        yield from d.set_reg(vm.REG_CONTROL, value)
+        got = yield from d.get_reg(vm.REG_CONTROL)
+        assert got == value, got
+    yield from d.set_reg(vm.REG_CONTROL, 0)
+    d.note("CONTROL 2 and 3 written and read back, bypass and freeze together")
+
     # framing: a word without its start bit
     yield from d.wait_until(lambda: d.block.ing.state == vm.IDLE)
     d.queue_words([(0x21, 0), (0x55, 0)])
@@ -714,13 +730,13 @@
     yield from d.reset_pulse({pin: length})
 
 
-def first_word_after(d, domain):
+def first_word_after(d, domain, packet=None):
     """Queue a packet in the first cycle after the domain's reset ends."""
     attribute = {"rst_f_n": "rq2", "rst_h_n": "rh2", "rst_q_n": "rq2"}[domain]
     yield from d.wait_until(lambda: getattr(d.block.cr, attribute) == 1 and d.frame_start
                             and (domain != "rst_f_n" or d.block.cr.synced == 1))
     d.note("reset over, packet starts in this cycle")
-    return (yield from d.transact(read_reg(vm.REG_STATUS)))
+    return (yield from d.transact(packet or read_reg(vm.REG_STATUS)))
 
 
 def case_resets(d):
@@ -1133,6 +1149,335 @@
     yield from d.wait(100)
 
 
+# Bypass
+
+FREEZE, BYPASS = 1, 2
+
+# Frame f + n of bank 0's LMS write, with f the frame of the last byte of the CONTROL write: the last
+# write that a bit lets land once set, and the first after it is cleared. Banks 1 to 3 follow in
+# phases 0 to 2 of the next frame.
+LAST_WRITE_FRAME = {FREEZE: 1, BYPASS: 3}
+FIRST_WRITE_FRAME = {FREEZE: 9, BYPASS: 8}
+
+
+def frame_cycle(start, frame, phase=0):
+    """Cycle of a phase of frame f + frame, with start the first cycle of frame f + 1 and no stretch."""
+    return start + 4 * (frame - 1) + phase
+
+
+def bank_writes(start, frame):
+    """LMS writes of banks 0 to 3 from phase 3 of frame f + frame, as (cycle, bank)."""
+    first = frame_cycle(start, frame, 3)
+    return [(first + bank, bank) for bank in range(vm.TAPS)]
+
+
+def writes_between(d, first, last):
+    return [(t, bank) for t, bank in d.lms_writes if first <= t < last]
+
+
+def control_write(d, value):
+    """WRITE_REG of CONTROL; returns the first cycle of the frame after its completion edge."""
+    yield from d.set_reg(vm.REG_CONTROL, value)
+    assert d.frame_start and d.block.ing.control == value
+    return d.t
+
+
+def subtracted(d, t):
+    """Whether the cancelled sample of cycle t differs from its upstream sample."""
+    out = d.outs[t]
+    return (out.cancel_i, out.cancel_q) != d.us[t - 2]
+
+
+def check_bypass_edge(d, start, bypass, seen=True):
+    """B takes the new bit at the end of the first cycle of frame f + 1, K's residual valid at the second."""
+    assert d.bypass_capture[start] == 1 - bypass and d.bypass_capture[start + 1] == bypass, \
+        "%s: bypass capture around cycle %d" % (d.name, start)
+    assert (d.res_valid[start + 1], d.res_valid[start + 2]) == (bypass, 1 - bypass), \
+        "%s: residual valid around cycle %d" % (d.name, start)
+    if seen:
+        assert subtracted(d, start + 2 - bypass), "%s: edge at cycle %d not seen on the port" % (d.name, start)
+
+
+def frame_of(start, t):
+    return "phase %d of frame f + %d" % ((t - start) % 4, (t - start) // 4 + 1)
+
+
+def check_passed(d, first, last):
+    """The cancelled samples of cycles first..last-1 are the upstream samples, unchanged."""
+    for t in range(first, last):
+        out = d.outs[t]
+        assert (out.cancel_i, out.cancel_q) == d.us[t - 2], "%s: cycle %d not passed through" % (d.name, t)
+        assert d.res_valid[t] == 0
+
+
+def case_bypass(d):
+    yield from d.power_up()
+    yield from start_traffic(d, 24, 8)
+    yield from d.sweep_done()
+    d.note("clear sweep done, adapting")
+    yield from d.wait(600)
+    cells = [(bank, bin_) for bank in range(vm.TAPS) for bin_ in d.bins_in_use(2)]
+
+    start = yield from control_write(d, BYPASS)
+    d.note("bypass set")
+    yield from d.wait_until(lambda: d.t >= frame_cycle(start, 5))
+    held = bank_snapshot(d)
+    words = yield from read_back(d, cells)
+    d.note("weights read back from frame f + 5 on")
+    yield from d.wait(300)
+    yield from read_back(d, cells, words)
+    assert bank_snapshot(d) == held, "%s: weights changed during the bypass" % d.name
+    d.note("weights read back again at the end of the bypass, unchanged")
+    end = yield from control_write(d, 0)
+    d.note("bypass cleared")
+    yield from d.wait(400)
+
+    check_bypass_edge(d, start, 1)
+    check_bypass_edge(d, end, 0)
+    check_passed(d, start + 2, end + 2)
+    assert writes_between(d, start - 40, frame_cycle(start, 5))[-4:] == bank_writes(start, LAST_WRITE_FRAME[BYPASS])
+    assert writes_between(d, frame_cycle(start, 5), end + 40)[:4] == bank_writes(end, FIRST_WRITE_FRAME[BYPASS])
+    d.figures["last LMS write after bypass set"] = frame_of(start, writes_between(d, start, end)[-1][0])
+    d.figures["first LMS write after bypass cleared"] = frame_of(end, writes_between(d, end, d.t)[0][0])
+
+
+def freeze_bypass_round(d, order, bank):
+    """Writes of CONTROL that toggle the bits of each step in turn, with a weight read while both are set."""
+    control = 0
+    set_at, cleared_at = {}, {}
+    held = None
+    for bits in order:
+        control ^= bits
+        start = yield from control_write(d, control)
+        for bit in (FREEZE, BYPASS):
+            if bits & bit:
+                (set_at if control & bit else cleared_at)[bit] = start
+        if control == FREEZE | BYPASS:
+            yield from d.wait_until(lambda: d.block.lms.state == vm.FROZEN)
+            held = bank_snapshot(d)
+            yield from read_back(d, [(bank, d.bins_in_use(1)[0])])
+    names = {FREEZE: "freeze", BYPASS: "bypass", FREEZE | BYPASS: "both"}
+    d.note("CONTROL bits toggled in the order %s" % ", ".join(names[bits] for bits in order))
+    assert bank_snapshot(d) == held, "%s: weights changed while freeze and bypass were set" % d.name
+
+    # no LMS write lands from the first bit's last write to the later of the two restarts
+    last = min(frame_cycle(start, LAST_WRITE_FRAME[bit] + 1, 2) for bit, start in set_at.items())
+    first = max(frame_cycle(start, FIRST_WRITE_FRAME[bit], 3) for bit, start in cleared_at.items())
+    yield from d.wait_until(lambda: d.t > first + 4)
+    assert writes_between(d, last - 40, last + 1)[-4:] == [(last - 3 + bank, bank) for bank in range(vm.TAPS)]
+    assert writes_between(d, last + 1, first + 4) == [(first + bank, bank) for bank in range(vm.TAPS)], \
+        "%s: LMS writes after cycle %d" % (d.name, last)
+
+
+def case_bypass_freeze(d):
+    yield from d.power_up()
+    yield from start_traffic(d, 14, 8)
+    yield from d.sweep_done()
+    d.note("clear sweep done, adapting")
+    yield from d.wait(400)
+    orders = ((FREEZE, BYPASS, FREEZE, BYPASS), (FREEZE, BYPASS, BYPASS, FREEZE), (BYPASS, FREEZE, FREEZE, BYPASS),
+              (BYPASS, FREEZE, BYPASS, FREEZE), (FREEZE | BYPASS, FREEZE | BYPASS))
+    for round_, order in enumerate(orders):
+        yield from freeze_bypass_round(d, order, round_ % vm.TAPS)
+        yield from d.wait(200)
+
+
+def case_bypass_sweep(d):
+    yield from d.power_up()
+    yield from start_traffic(d, 10, 8)
+    start = yield from control_write(d, BYPASS)
+    assert d.block.we.sweeping == 1
+    d.note("bypass set during the clear sweep")
+    yield from d.sweep_done()
+    swept = d.t
+    d.note("clear sweep done, bypass held")
+    yield from d.wait(300)
+    end = yield from control_write(d, 0)
+    d.note("bypass cleared")
+    yield from d.wait(300)
+
+    # The weights are still zero from the sweep, so the fall shows only in the residual-valid bit
+    check_bypass_edge(d, end, 0, seen=False)
+    assert d.bypass_capture[start] == 0 and d.bypass_capture[start + 1] == 1
+    check_passed(d, start + 2, end + 2)
+    assert sum(d.mix_valid[swept:end]) > 200, "%s: no valid estimate after the sweep" % d.name
+    assert writes_between(d, start, end + 40)[:4] == bank_writes(end, FIRST_WRITE_FRAME[BYPASS])
+
+
+def bypass_reset(d, pin, packet):
+    """With bypass at 1 and the estimate valid, one reset alone, then a packet in the first frame after it."""
+    if d.block.ing.control != BYPASS:
+        yield from control_write(d, BYPASS)
+    yield from d.wait(40)
+    yield from d.wait_until(lambda: d.frame_start)
+    d.us_random = True
+    first = d.t
+    d.note("%s alone low for %d cycles, bypass at 1" % (pin, MIN_LENGTH[pin]))
+    yield from d.reset_pulse({pin: MIN_LENGTH[pin]})
+    assert getattr(d.block.cr, IN_RESET[pin]) == 0, "%s: %s too short to reach its domain" % (d.name, pin)
+    if pin == "rst_f_n":
+        yield from d.sync(2)
+    reply = yield from first_word_after(d, pin, packet)
+    d.us_random = False
+
+    if pin == "rst_q_n":
+        # bypass reads 0 from the first cycle of the clk_q reset, and the estimate still valid in
+        # stage 2 and the mixer is subtracted from the third cycle of that frame
+        begin = d.clk_q_reset_n.index(0, first)
+        assert d.bypass_capture[begin] == 1 and d.bypass_capture[begin + 1] == 0
+        assert d.mix_valid[begin + 1] == 1 and (d.res_valid[begin + 1], d.res_valid[begin + 2]) == (0, 1), \
+            "%s: estimate not subtracted after rst_q_n at cycle %d" % (d.name, begin)
+        assert subtracted(d, begin + 2) and not subtracted(d, begin + 1)
+    elif pin == "rst_h_n":
+        assert set(d.bypass_capture[first:d.t]) == {1} and set(d.res_valid[first:d.t]) == {0}
+    else:
+        assert d.bypass_capture[first] == 1 and d.bypass_capture[first + 1] == 0
+    return reply
+
+
+def traffic_after(d, pin, delay):
+    """Traffic settings again after a reset that cleared them, and a settled estimate after rst_q_n."""
+    if pin != "rst_h_n":
+        yield from start_traffic(d, delay, 8)
+    if pin == "rst_q_n":
+        yield from estimate_settled(d)
+
+
+def case_bypass_resets(d):
+    d.idle_rsp_data = True
+    yield from d.power_up()
+    yield from start_traffic(d, 4, 8)
+    yield from d.sweep_done()
+    d.note("clear sweep done, adapting")
+    yield from d.wait(300)
+
+    for pin, kept in (("rst_q_n", 0), ("rst_h_n", BYPASS), ("rst_f_n", 0)):
+        reply = yield from bypass_reset(d, pin, read_reg(vm.REG_CONTROL))
+        assert reply_value(reply) == kept, "%s: CONTROL read %d after %s" % (d.name, reply_value(reply), pin)
+        d.note("READ_REG CONTROL in the first frame after %s returns %d" % (pin, kept))
+        yield from traffic_after(d, pin, 4)
+
+        # a write that flips the bypass bit that the reset left
+        value = BYPASS - kept
+        yield from bypass_reset(d, pin, write_reg(vm.REG_CONTROL, value))
+        start = d.t
+        d.note("WRITE_REG CONTROL %d in the first frame after %s" % (value, pin))
+        got = yield from d.get_reg(vm.REG_CONTROL)
+        assert got == value and d.bypass_capture[start + 1] == value >> 1
+        yield from traffic_after(d, pin, 4)
+    yield from d.wait(200)
+
+
+def case_bypass_reset_min(d):
+    d.idle_rsp_data = True
+    d.us_random = True
+    d.level = {"rst_f_n": 0, "rst_h_n": 1, "rst_q_n": 1}
+    yield from d.wait(MIN_LENGTH["rst_f_n"])
+    d.level["rst_f_n"] = 1
+    d.note("rst_f_n alone low for its minimum of 4 cycles from the start state")
+    yield from d.sync(2)
+    reply = yield from first_word_after(d, "rst_f_n", read_reg(vm.REG_CONTROL))
+    assert reply_value(reply) == 0
+    d.us_random = False
+    yield from start_traffic(d, 3, 8)
+    yield from d.sweep_done()
+    d.note("clear sweep done, adapting")
+    yield from d.wait(300)
+
+    for pin in ("rst_h_n", "rst_q_n", "rst_f_n"):
+        reply = yield from bypass_reset(d, pin, read_reg(vm.REG_CONTROL))
+        kept = BYPASS if pin == "rst_h_n" else 0
+        assert reply_value(reply) == kept, "%s: CONTROL read %d after %s" % (d.name, reply_value(reply), pin)
+        yield from traffic_after(d, pin, 3)
+
+    # all three together
+    yield from control_write(d, BYPASS)
+    yield from d.wait(40)
+    d.us_random = True
+    first = d.t
+    d.note("bypass at 1, all three resets low for their minimum lengths")
+    yield from d.reset_pulse(MIN_LENGTH)
+    yield from d.sync(2)
+    reply = yield from first_word_after(d, "rst_f_n", read_reg(vm.REG_CONTROL))
+    assert reply_value(reply) == 0 and d.bypass_capture[first + 1] == 0
+    d.us_random = False
+    yield from start_traffic(d, 3, 8)
+    yield from d.wait(200)
+
+
+# Reset faults at the cancelled output
+
+def case_reset_basis(d):
+    yield from d.power_up()
+    yield from start_traffic(d, 6, 8)
+    yield from d.sweep_done()
+    yield from d.wait(400)
+    d.note("clear sweep done, adapting")
+
+    # one envelope sample into the port register, then rst_f_n while it is held there
+    sample = (1500, -900)
+    yield from d.wait_until(lambda: d.frame_start)
+    d.env_on = False
+    d.env_force = (1, 0, sample[0] & 0xFFF, sample[1] & 0xFFF)
+    yield
+    yield from d.wait_until(lambda: d.frame_start)
+    assert (d.block.ing.p_i, d.block.ing.p_q) == (sample[0] & 0xFFF, sample[1] & 0xFFF)
+    d.us_zero = True
+    d.note("rst_f_n low for 4 cycles with (%d, %d) in the envelope port register" % sample)
+    yield from d.reset_pulse({"rst_f_n": 4})
+    yield from d.wait_until(lambda: d.block.cr.rq2 == 1)
+    yield from d.sync(2)
+    d.note("sync pulse in agreement, upstream samples 0 and no envelope sample from here on")
+
+    yield from d.set_reg(vm.REG_DELAY, 1000)
+    assert d.block.we.sweeping == 1, "%s: DELAY written after the clear sweep" % d.name
+    yield from d.sweep_done()
+    yield from d.set_reg(vm.REG_CONTROL, FREEZE)
+    status = 0
+    while not status & 1:
+        status = yield from d.get_reg(vm.REG_STATUS)
+    bin_ = vm.isqrt_bin(vm.basis(*sample))
+    yield from d.transact(write_weight(3, bin_, weight_word((1.0, 0.0), (0.0, 0.0))))
+    d.note("DELAY 1000, frozen, bank 3 bin %d holds w3 = (16384, 0)" % bin_)
+
+    # every cancelled sample is 0 once the window fills
+    first = d.t
+    yield from d.wait_until(lambda: d.block.tw.window_valid == 1, timeout=8000)
+    d.note("window valid again")
+    yield from d.wait_frames(60)
+    for t in range(first, d.t):
+        out = d.outs[t]
+        assert out.cancel_valid == 1 and (out.cancel_i, out.cancel_q) == (0, 0), "%s: cycle %d" % (d.name, t)
+    estimated = sum(d.res_valid[first:d.t])
+    assert estimated > 100, "%s: only %d samples with an estimate" % (d.name, estimated)
+    d.figures["cancelled samples at 0 with an estimate"] = estimated
+
+
+def case_reset_q_nco(d):
+    yield from d.power_up()
+    yield from start_traffic(d, 6, 8, nco=0x4CCCCCCD)
+    yield from d.sweep_done()
+    yield from d.wait(1200)
+    d.note("clear sweep done, adapting at NCO_FREQ 0x4CCCCCCD")
+    for phase in range(4):
+        yield from in_phase(d, phase)
+        assert d.block.tw.window_valid == 1 and d.block.i2.c_valid == 1, \
+            "%s: no estimate at cycle %d" % (d.name, d.t)
+        begin = d.t
+        yield from d.reset_pulse({"rst_q_n": 8})
+        yield from d.wait_until(lambda: d.block.cr.rq2 == 1)
+        yield from d.wait(60)
+
+        # r is the first cycle in reset; the estimate of cycle r is the last one subtracted
+        r = d.clk_q_reset_n.index(0, begin)
+        assert all(subtracted(d, t) for t in range(r - 8, r + 7)), \
+            "%s: estimate missing before r + 7" % d.name
+        check_passed(d, r + 7, d.t)
+        d.note("rst_q_n low for 8 cycles from a phase %d cycle, r = %d, passed from r + 7" % (phase, r))
+        yield from d.wait_until(lambda: d.block.tw.window_valid == 1)
+        yield from d.wait(400)
+
+
 CASES = collections.OrderedDict()
 CASES["workload"] = (case_workload, 101, "echo", "Sustained traffic with adaptation from packet-loaded weights.")
 CASES["packets"] = (case_packets, 102, "wide", "Register and bank packets, every status code, sticky STATUS bits.")
@@ -1151,6 +1496,19 @@
 CASES["sync"] = (case_sync, 109, "echo", "Sync pulses at every phase, a weight write pending across lost frames.")
 CASES["us_gap"] = (case_us_gap, 110, "echo", "A long us_valid gap during adaptation.")
 CASES["bins"] = (case_bins, 111, "wide", "Adaptation at STEP_MIN over every bin and its edges, echo differing by bin.")
+CASES["bypass"] = (case_bypass, 115, "echo", "Bypass set and cleared during adaptation, weights read back while held.")
+CASES["bypass_freeze"] = (case_bypass_freeze, 116, "echo",
+                          "Freeze and bypass set and cleared in every order, and both in one write.")
+CASES["bypass_sweep"] = (case_bypass_sweep, 117, "echo", "Bypass set during the clear sweep and held past its end.")
+CASES["bypass_resets"] = (case_bypass_resets, 118, "echo",
+                          "Each reset alone with bypass at 1, CONTROL read and written in the first frame after.")
+CASES["bypass_reset_min"] = (case_bypass_reset_min, 119, "echo",
+                             "From the random start state, each reset and all together at their minimum length "
+                             "with bypass at 1.")
+CASES["reset_basis"] = (case_reset_basis, 120, "echo",
+                        "rst_f_n with an envelope sample in the port register, no sample after it, D 1000.")
+CASES["reset_q_nco"] = (case_reset_q_nco, 121, "echo",
+                        "rst_q_n alone for 8 cycles in every phase, NCO at 300 MHz, estimate stopped from r + 7.")
 
 PLANT_WORDS = {"bins": bin_echo_words()}
 
@@ -1160,12 +1518,18 @@
     driver = Driver(name, seed, envelope, e_valid_at_write=e_valid_at_write,
                     plant_word=PLANT_WORDS.get(name, ECHO_WORD))
     driver.res_valid = []
+    driver.bypass_capture = []
+    driver.mix_valid = []
+    driver.clk_q_reset_n = []
     tracer = None
     if trace:
         tracer = Tracer(trace, fields)
 
     def hook(model, out, activity):
         driver.res_valid.append(model.sub.res_valid)
+        driver.bypass_capture.append(model.sub.b)
+        driver.mix_valid.append(model.nco.m_valid)
+        driver.clk_q_reset_n.append(model.cr.rq2)
         if tracer is not None:
             tracer(model, out, activity)
 
@@ -1199,12 +1563,12 @@
         if not args.no_write:
             driver.write(description, args.out)
         total += driver.t
-        print("%-10s %6d cycles" % (name, driver.t))
+        print("%-16s %6d cycles" % (name, driver.t))
         for t, text in driver.events:
             print("    %6d  %s" % (t, text))
         for key, value in driver.figures.items():
             print("    %s = %s" % (key, value))
-    print("total      %6d cycles" % total)
+    print("%-16s %6d cycles" % ("total", total))
 
 
 if __name__ == "__main__":
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -331,6 +331,174 @@
     assert replies[1] == [0x13] and replies[2] == [0x45] and replies[3] == [0x71]
 
 
+def bypass_run(plant_word=None):
+    """Traffic after the sweep, then CONTROL written to 2 and back to 0.
+
+    Returns the block's registers in every cycle and, for each write, the cycle 4f of the frame f of
+    its last byte.
+    """
+    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+    import make_cases
+    record = []
+    frames = []
+
+    def script(driver):
+        yield from driver.power_up()
+        yield from make_cases.start_traffic(driver, 6, 8)
+        yield from driver.sweep_done()
+        yield from driver.wait(400)
+        for value in (2, 0):
+            start = yield from make_cases.control_write(driver, value)
+            frames.append(start - 4)
+            yield from driver.wait(200)
+
+    def hook(model, out, activity):
+        sub, lms = model.sub, model.lms
+        record.append({"phase": model.cr.phase, "u": sub.u, "m": model.nco.m, "m_valid": model.nco.m_valid,
+                       "b": sub.b, "k": sub.k, "res_valid": sub.res_valid, "e_valid": lms.e_valid,
+                       "cancel": (out.cancel_i, out.cancel_q),
+                       "writes": [bank for bank, kind, _ in activity if kind == "lms_wr"]})
+
+    driver = make_cases.Driver("bypass", 11)
+    driver.block = vm.VashkaModel(plant_word=plant_word)
+    driver.block.tracer = hook
+    driver.run(script)
+    return record, frames
+
+
+def test_bypass_edges():
+    # Vashka-SRC specification, Bypass: both edges show on the cancelled samples and the
+    # residual-valid bit from cycle 4f + 6, the third cycle of frame f + 1
+    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+    import make_cases
+    record, frames = bypass_run(make_cases.ECHO_WORD)
+
+    def subtracted(t):
+        u, m = record[t - 1]["u"], record[t - 1]["m"]
+        return (vm.sat14(u[0] - (m[0] >> 2)), vm.sat14(u[1] - (m[1] >> 2)))
+
+    for base, bypass in zip(frames, (1, 0)):
+        assert record[base + 4]["phase"] == 0
+        assert [record[base + k]["b"] for k in (4, 5)] == [1 - bypass, bypass]
+        assert [record[base + k]["res_valid"] for k in (5, 6)] == [bypass, 1 - bypass]
+        for k in (5, 6):
+            t = base + k
+            assert record[t - 1]["m_valid"] == 1 and record[t - 1]["m"] != (0, 0)
+            passed = (k == 6) == (bypass == 1)
+            expected = record[t - 1]["u"] if passed else subtracted(t)
+            assert record[t]["k"] == expected and record[t]["cancel"] == expected, (bypass, k)
+            assert subtracted(t) != record[t - 1]["u"]
+    for t in range(frames[0] + 6, frames[1] + 6):
+        assert record[t]["k"] == record[t - 1]["u"] and record[t]["res_valid"] == 0
+
+
+def test_bypass_lms_writes():
+    # the last LMS writes before the bypass take the error sample of frame f + 3 and land in phase 3
+    # of frame f + 3 (bank 0) and phases 0 to 2 of frame f + 4; after it falls the first valid error
+    # sample is that of frame f + 8, bank 0 is written in its phase 3 and banks 1 to 3 in frame f + 9
+    record, (base, end) = bypass_run()
+    writes = [(t, bank) for t, cycle in enumerate(record) for bank in cycle["writes"]]
+    before = [write for write in writes if write[0] < base + 20]
+    assert before[-4:] == [(base + 15, 0), (base + 16, 1), (base + 17, 2), (base + 18, 3)], before[-4:]
+    after = [write for write in writes if write[0] >= base + 20]
+    assert after[:4] == [(end + 35, 0), (end + 36, 1), (end + 37, 2), (end + 38, 3)], after[:4]
+    assert [record[base + k]["e_valid"] for k in (14, 17, 18)] == [1, 1, 0]
+    assert [record[end + k]["e_valid"] for k in (33, 34)] == [0, 1]
+    assert len(before) > 100
+
+
+def test_bypass_register():
+    # CONTROL bit 1 is bypass: bits 31:2 are RANGE and a read returns both bits
+    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+    import make_cases
+    seen = []
+
+    def script(driver):
+        yield from driver.power_up()
+        for value in (2, 3, 1, 0):
+            yield from driver.set_reg(vm.REG_CONTROL, value)
+            seen.append((yield from driver.get_reg(vm.REG_CONTROL)))
+            seen.append((driver.block.ing.freeze_req, driver.block.ing.bypass))
+        yield from driver.set_reg(vm.REG_CONTROL, 2)
+        for value in (4, 6, 0x80000000, 0xFFFFFFFF):
+            yield from driver.set_reg(vm.REG_CONTROL, value, vm.RANGE)
+        seen.append((yield from driver.get_reg(vm.REG_CONTROL)))
+
+    driver = make_cases.Driver("control", 9, echo=False)
+    driver.run(script)
+    assert seen == [2, (0, 1), 3, (1, 1), 1, (1, 0), 0, (0, 0), 2], seen
+
+
+def test_bypass_in_reset():
+    # with bypass at 1: rst_q_n alone reads it as 0 from the first cycle in reset, B takes 0 at the
+    # end of that cycle and the estimate still valid is subtracted from the third cycle of that
+    # frame; rst_f_n clears B at its first edge; rst_h_n alone keeps both
+    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+    import make_cases
+    seen = {}
+
+    def script(driver):
+        block, cr = driver.block, driver.block.cr
+        yield from driver.power_up()
+        yield from make_cases.start_traffic(driver, 4, 8)
+        yield from driver.sweep_done()
+        for pin, length in (("rst_h_n", 4), ("rst_q_n", 8), ("rst_f_n", 4)):
+            yield from make_cases.control_write(driver, 2)
+            yield from driver.wait(40)
+            history = [(cr.phase, cr.rq2, block.sub.b, block.nco.m_valid, block.sub.res_valid)]
+            for _ in driver.reset_pulse({pin: length}):
+                yield
+                history.append((cr.phase, cr.rq2, block.sub.b, block.nco.m_valid, block.sub.res_valid))
+            while cr.rf2 == 0 or cr.rh2 == 0 or cr.rq2 == 0:
+                yield
+                history.append((cr.phase, cr.rq2, block.sub.b, block.nco.m_valid, block.sub.res_valid))
+            seen[pin] = history, block.ing.control
+            if pin == "rst_q_n":
+                yield from make_cases.start_traffic(driver, 4, 8)
+                yield from make_cases.estimate_settled(driver)
+
+    driver = make_cases.Driver("reset", 13)
+    driver.run(script)
+
+    history, control = seen["rst_h_n"]
+    assert control == 2 and {cycle[2] for cycle in history} == {1} and {cycle[4] for cycle in history} == {0}
+
+    history, control = seen["rst_q_n"]
+    first = [cycle[1] for cycle in history].index(0)
+    phase, _, b, m_valid, res_valid = zip(*history[first:first + 3])
+    assert control == 0 and phase == (0, 1, 2) and b == (1, 0, 0), history
+    assert m_valid[1] == 1 and res_valid == (0, 0, 1), history
+
+    history, control = seen["rst_f_n"]
+    assert control == 0 and history[0][2] == 1 and {cycle[2] for cycle in history[1:]} == {0}, history
+
+
+
+def test_basis_in_reset():
+    # every basis stage reads 0 after a clk_q edge in reset, whatever the port register holds
+    top = FakeTop()
+    top.ing.sample = lambda: (1500, -900)
+    basis = vm.BasisGen()
+    basis.commit({"s1": (7, 7, 98), "s2": (7, 7, 1, 1, 1), "psi": (5, 5, 5, 5)})
+    top.cr.rq2 = 0
+    basis.commit(basis.next(top))
+    assert (basis.s1, basis.s2, basis.psi) == ((0, 0, 0), (0, 0, 0, 0, 0), vm.ZERO_WORD)
+    top.cr.rq2 = 1
+    for _ in range(3):
+        basis.commit(basis.next(top))
+    assert basis.psi == vm.basis(1500, -900)
+
+
+def test_estimate_in_clk_q_reset():
+    # C's valid bit falls at the first clk_f edge that sees the clk_q domain in reset
+    top = FakeTop()
+    top.cr.rf2, top.cr.rh2, top.cr.phase = 1, 1, 0
+    stage = vm.InterpStage2()
+    stage.br2_a, stage.br2_b, stage.br2_valid = (100, -100), (50, -50), 1
+    for rq2, valid in ((1, 1), (0, 0)):
+        top.cr.rq2 = rq2
+        assert stage.next_f(top)["c_valid"] == valid, rq2
+
 if __name__ == "__main__":
     failed = 0
     for name, test in sorted(globals().items()):
diff -ruN a/model/vashka_model.py b/model/vashka_model.py
--- a/model/vashka_model.py
+++ b/model/vashka_model.py
@@ -294,6 +294,10 @@
     def freeze_req(self):
         return None if self.control is None else self.control & 1
 
+    @property
+    def bypass(self):
+        return None if self.control is None else self.control >> 1 & 1
+
     def sample(self):
         envelope = AND(self.p_valid, NOT(self.p_cfg), self.p_synced)
         if envelope == 1:
@@ -404,7 +408,7 @@
             elif low in (REG_ID, REG_STATUS):
                 status = READ_ONLY
             elif low == REG_CONTROL:
-                status = RANGE if value >> 1 else OK
+                status = RANGE if value >> 2 else OK
             elif low == REG_DELAY:
                 status = OK if 2 <= value <= 1000 else RANGE
             elif low == REG_STEP:
@@ -463,6 +467,8 @@
         self.psi = None
 
     def next(self, top):
+        if top.cr.rq2 == 0:
+            return {"s1": (0, 0, 0), "s2": (0, 0, 0, 0, 0), "psi": (0, 0, 0, 0)}
         n = {}
         x = top.ing.sample()
         n["s1"] = None if x is None else (x[0], x[1], x[0] * x[0] + x[1] * x[1])
@@ -772,8 +778,10 @@
         even = None if phase is None else 1 - (phase & 1)
         n = {"c": pick(even, self.br2_a, self.br2_b)}
         # BR2 counts only while the clk_h domain is out of reset, so a sample that stage 2 held
-        # across rst_f_n, while its clock was stopped, is not taken after the restart.
-        n["c_valid"] = 0 if top.cr.rf2 == 0 else AND(self.br2_valid, NOT(top.cr.frame_lost), top.cr.rh2)
+        # across rst_f_n, while its clock was stopped, is not taken after the restart. The clk_q
+        # reset stops the NCO phase, so samples mixed meanwhile are not taken either.
+        n["c_valid"] = 0 if top.cr.rf2 == 0 else AND(self.br2_valid, NOT(top.cr.frame_lost), top.cr.rh2,
+                                                     top.cr.rq2)
         return n
 
 
@@ -839,6 +847,7 @@
     def __init__(self):
         self.u = None
         self.u_valid = None
+        self.b = None
         self.k = None
         self.k_valid = None
         self.res_valid = None
@@ -846,15 +855,20 @@
     def next(self, top, pins):
         n = {"u": (signed(pins.us_i, 14), signed(pins.us_q, 14))}
         mixer = top.nco
+        estimate_valid = AND(mixer.m_valid, NOT(self.b))
         if self.u is None:
             n["k"] = None
         else:
-            estimate = pick(mixer.m_valid, None if mixer.m is None else (mixer.m[0] >> 2, mixer.m[1] >> 2), (0, 0))
+            estimate = pick(estimate_valid, None if mixer.m is None else (mixer.m[0] >> 2, mixer.m[1] >> 2), (0, 0))
             n["k"] = None if estimate is None else (sat14(self.u[0] - estimate[0]), sat14(self.u[1] - estimate[1]))
+
+        # CONTROL.bypass reads as 0 while the clk_q domain is in reset
+        bypass = pick(top.cr.rq2, top.ing.bypass, 0)
         if top.cr.rf2 == 0:
-            n.update(u_valid=0, k_valid=0, res_valid=0)
+            n.update(u_valid=0, b=0, k_valid=0, res_valid=0)
         else:
-            n.update(u_valid=pins.us_valid, k_valid=self.u_valid, res_valid=AND(self.u_valid, mixer.m_valid))
+            n.update(u_valid=pins.us_valid, b=bypass, k_valid=self.u_valid,
+                     res_valid=AND(self.u_valid, estimate_valid))
         return n
 
 
@@ -1170,6 +1184,7 @@
             "C": pair(self.i2.c, self.i2.c_valid),
             "M": pair(self.nco.m, self.nco.m_valid),
             "K": pair(self.sub.k, self.sub.res_valid),
+            "B": "x" if self.sub.b is None else str(self.sub.b),
             "E": pair(lms.e, lms.e_valid),
             "freeze": STATE_NAMES.get(lms.state, "x"),
             "sweep": "x" if we.sweeping is None else "%d/%s" % (we.sweeping, we.sweep_bin),
