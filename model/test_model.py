"""Self-checks of the reference model against the numbers of the specification."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vashka_model as vm  # noqa: E402


def pins(rst_f=1, rst_h=1, rst_q=1, sync=0):
    return vm.Pins(rst_f_n=rst_f, rst_h_n=rst_h, rst_q_n=rst_q, sync_in=sync)


def released_model():
    """A model after the power-up pulse, stepped until the first clk_q edge after the release."""
    model = vm.VashkaModel()
    for _ in range(6):
        model.step(pins(0, 0, 0))
    while not model.q_edge:
        model.step(pins())
    return model


def test_sine_table():
    assert vm.SINE[0] == 101 and vm.SINE[255] == 32767
    assert max(vm.SINE) <= 32767 and min(vm.SINE) > 0
    for n in range(1024):
        assert vm.nco_sin(n) == -vm.nco_sin((n + 512) & 1023)
        assert vm.nco_cos(n) == vm.nco_sin((n + 256) & 1023)
        assert abs(math.hypot(vm.nco_sin(n), vm.nco_cos(n)) - 32767) < 1.0


def test_basis_scale():
    # x = 0.5 gives psi1 = 0.5^3 / 2 and psi2 = 0.5^5 / 8
    assert vm.basis(1024, 0) == (2048, 0, 128, 0)
    assert vm.basis(0, -1024) == (0, -2048, 0, -128)
    assert vm.basis(-2048, -2048) == (-32768, -32768, -16384, -16384)
    assert vm.basis(2047, 2047) == (32720, 32720, 16344, 16344)


def test_bin_scale():
    assert vm.isqrt_bin((-32768, -32768, 0, 0)) == 255
    assert vm.isqrt_bin((0, 0, 0, 0)) == 0
    assert vm.isqrt_bin((181, 0, 0, 0)) == 0 and vm.isqrt_bin((182, 0, 0, 0)) == 1
    previous = 0
    for r in range(0, 46341, 97):
        current = vm.isqrt_bin((r, 0, 0, 0) if r < 32768 else (32767, int(math.sqrt(r * r - 32767 ** 2)), 0, 0))
        assert current >= previous
        previous = current


def test_step_bound():
    in_flight = 17
    assert (in_flight + 1) * 2 ** (16 - vm.STEP_MIN) <= 2 ** 14
    assert (in_flight + 1) * 2 ** (16 - (vm.STEP_MIN - 1)) > 2 ** 14


def test_divider_restart():
    model = vm.VashkaModel()
    for _ in range(4):
        model.step(pins(0, 0, 0))
    edges = []
    for cycle in range(20):
        model.step(pins())
        edges.append((model.q_edge, model.h_edge, model.cr.phase, model.cr.rf2))
    first = next(k for k, edge in enumerate(edges) if edge[0])
    # the first clk_q and clk_h edges come at the first edge after the synchroniser released
    assert edges[first - 1][3] == 1 and edges[first - 2][3] == 0
    assert edges[first][1]
    phases = [edge[2] for edge in edges[first:first + 8]]
    assert phases == [0, 1, 2, 3, 0, 1, 2, 3]
    assert [edge[1] for edge in edges[first:first + 8]] == [True, False, True, False] * 2


def test_stretch():
    for target, held in ((2, 0), (3, 1), (0, 2), (1, 3)):
        model = released_model()
        for _ in range(12):
            model.step(pins())
        while model.cr.cnt != (target - 1) & 3:
            model.step(pins())
        model.step(pins(sync=1))
        sampling_cycle = model.cycle
        assert model.cr.sync_r == 1 and model.cr.cnt == target
        counts = []
        q_edges = []
        lost = []
        for _ in range(40):
            counts.append(model.cr.cnt)
            model.step(pins())
            lost.append(model.cr.lost)
            if model.q_edge:
                q_edges.append(model.cycle)
        run = 1
        while counts[run] == counts[0]:
            run += 1
        assert run == held + 1, (target, counts[:8])
        # the next clk_q edge falls two cycles after the edge that sampled the pulse
        assert (q_edges[0] - sampling_cycle) % 4 == 2
        if held:
            lost_frames = sum(1 for edge in q_edges if lost[edge - sampling_cycle - 2])
            assert lost_frames == 5 and max(lost) == 5
        else:
            assert max(lost) == 0


def test_domain_reset_lengths():
    model = released_model()
    for _ in range(20):
        model.step(pins())
    while model.cr.phase != 1:
        model.step(pins())
    history = []
    for cycle in range(24):
        history.append(model.cr.rh2)
        model.step(pins(rst_h=0 if cycle < 4 else 1))
    assert 0 in history and history[-1] == 1
    model.i2.br2_valid = 1
    while model.cr.phase != 2:
        model.step(pins())
    history = []
    for cycle in range(30):
        history.append((model.cr.rq2, model.ing.state))
        model.step(pins(rst_q=0 if cycle < 8 else 1))
    low = [k for k, (rq2, _) in enumerate(history) if rq2 == 0]
    assert low and history[-1][0] == 1 and len(low) == 8


def test_estimate_latency():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import make_cases

    record = {}

    def script(driver):
        yield from driver.power_up()
        driver.env_on = True
        driver.us_valid = 1
        yield from driver.set_reg(vm.REG_NCO_FREQ, 0x0A3D70A4)
        yield from driver.sweep_done()
        yield from driver.wait(400)

    driver = make_cases.Driver("latency", 7)
    driver.block = vm.VashkaModel(plant_word=make_cases.ECHO_WORD)
    samples = []

    def hook(model, out, activity):
        samples.append((model.cr.phase, model.we.fs, model.we.fs_valid, model.i2.c, model.i2.c_valid,
                        model.nco.m, model.nco.m_valid, model.nco.phase, model.sub.k, model.sub.res_valid))

    driver.block.tracer = hook
    driver.run(script)

    # frame sum of window frame f (visible from cycle 4f + 10) is C in cycle 4f + 37
    checked = 0
    for t in range(40, len(samples)):
        phase, _, _, c, c_valid = samples[t][:5]
        if phase == 1 and c_valid == 1:
            assert samples[t - 27][0] == 2 and samples[t - 27][2] == 1
            assert c == samples[t - 27][1], t
            checked += 1
    assert checked > 50

    # M in cycle t + 5 mixes C of cycle t with the phase of cycle t
    for t in range(40, len(samples) - 5):
        if samples[t][4] == 1:
            n = samples[t][7] >> 22
            e_i, e_q = samples[t][3]
            cos, sin = vm.nco_cos(n), vm.nco_sin(n)
            assert samples[t + 5][5] == (vm.sat16((e_i * cos - e_q * sin) >> 15),
                                         vm.sat16((e_i * sin + e_q * cos) >> 15))
            assert samples[t + 5][6] == 1

    # matched weights leave only the noise
    residual, upstream, count = driver.cancelled_power(len(samples) - 300, len(samples))
    assert count == 300 and residual < -55.0 and upstream > -30.0
    record["residual"] = residual


def test_minimum_reset_windows():
    # a lone domain reset at its minimum length reaches its domain from every phase, from the
    # second edge of the domain's clock that samples the pin low to the second that samples it high
    lengths = {"rst_h_n": 4, "rst_q_n": 8}
    for pin, length in lengths.items():
        synchroniser = "rh2" if pin == "rst_h_n" else "rq2"
        for phase in range(4):
            model = released_model()
            for _ in range(12):
                model.step(pins())
            while model.cr.phase != phase:
                model.step(pins())
            edges = []
            for cycle in range(length + 16):
                level = 0 if cycle < length else 1
                levels = {"rst_f_n": 1, "rst_h_n": 1, "rst_q_n": 1, pin: level}
                model.step(vm.Pins(**levels))
                if model.h_edge if pin == "rst_h_n" else model.q_edge:
                    edges.append((level, getattr(model.cr, synchroniser)))
            low = [k for k, (level, _) in enumerate(edges) if level == 0]
            high = [k for k, (level, _) in enumerate(edges) if level == 1]
            assert len(low) == 2, (pin, phase, edges)
            in_reset = [k for k, (_, value) in enumerate(edges) if value == 0]
            assert in_reset == list(range(low[1], high[1])), (pin, phase, edges)


def test_release_after_rst_f_n():
    # Vashka-SRC interface, Resets: with e the first edge that samples rst_f_n high
    for phase in range(4):
        model = released_model()
        for _ in range(10 + phase):
            model.step(pins())
        for _ in range(4):
            model.step(pins(0, 1, 1))
            assert model.cr.rf2 == 0 and model.cr.rh2 == 0 and model.cr.rq2 == 0
        seen = []
        for _ in range(12):
            model.step(pins())
            seen.append((model.cr.rf2, model.cr.rh2, model.cr.rq2, model.h_edge, model.q_edge))
        # seen[k] is the state after edge e + k
        assert [value[0] for value in seen[:3]] == [0, 1, 1]
        assert [value[1] for value in seen[:5]] == [0, 0, 0, 0, 1]
        assert [value[2] for value in seen[:7]] == [0] * 6 + [1]
        assert [k for k, value in enumerate(seen) if value[4]] == [2, 6, 10]
        assert [k for k, value in enumerate(seen) if value[3]] == [2, 4, 6, 8, 10]


def test_response_register_reset():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import make_cases
    seen = {}

    def script(driver):
        yield from driver.power_up()
        seen["released"] = driver.block.ing.rsp_data
        yield from driver.transact(make_cases.read_reg(vm.REG_ID))
        yield from driver.wait_frames(2)
        seen["after"] = driver.block.ing.rsp_data
        yield from driver.reset_pulse({"rst_q_n": 8})
        yield from driver.wait_until(lambda: driver.block.cr.rq2 == 1)
        seen["reset"] = driver.block.ing.rsp_data

    driver = make_cases.Driver("response", 5, echo=False)
    driver.run(script)
    assert seen == {"released": 0, "after": 0x53, "reset": 0}, seen


def test_step_in_reset():
    # the LMS update reads STEP as its reset value while the clk_q domain is in reset
    top = FakeTop()
    top.cr.rf2 = 1
    top.ing.step = 8
    psi = (4096, -2048, 1024, 512)
    for rq2, step in ((1, 8), (0, 10)):
        lms = vm.LmsUpdate(4)
        lms.commit(lms.next(top))
        lms.state = vm.ADAPT
        lms.e = (-3, 5)
        lms.cap_word[2] = psi
        top.cr.rq2 = rq2
        top.cr.phase = 0
        lms.commit(lms.next(top))
        assert lms.wr_word[2] == vm.lms_word(vm.ZERO_WORD, psi, (-3, 5), step), (rq2, lms.wr_word[2])


class FakeTop:
    """Just enough of the block around the LMS unit to drive it alone."""

    class Box:
        pass

    def __init__(self):
        self.cr = self.Box()
        self.cr.phase, self.cr.frame_lost, self.cr.rf2, self.cr.rq2 = 0, 0, 0, 1
        self.sub = self.Box()
        self.sub.k, self.sub.res_valid = (0, 0), 1
        self.nco = self.Box()
        self.nco.cos_sin = (32767, 0)
        self.ing = self.Box()
        self.ing.freeze_req, self.ing.step = 0, 8
        self.we = self.Box()
        self.we.rdata, self.we.sweeping = [vm.ZERO_WORD] * 4, 0
        self.tw = self.Box()
        self.tw.aligned = lambda p: (vm.ZERO_WORD, 0, 0)


def test_error_alignment():
    # K in cycle 4f + 43 reaches the centre of both decimators in E from cycle 4f + 62
    top = FakeTop()
    lms = vm.LmsUpdate(4)
    lms.commit(lms.next(top))
    top.cr.rf2 = 1
    e_by_cycle = {}
    f = 10
    for cycle in range(4 * f + 80):
        top.cr.phase = cycle & 3
        top.sub.k = (1000, -500) if cycle == 4 * f + 43 else (0, 0)
        lms.commit(lms.next(top))
        e_by_cycle[cycle + 1] = (lms.e, lms.e_valid)
    dc = (vm.sat16((1000 * 32767) >> 13), vm.sat16((-500 * 32767) >> 13))
    centre = tuple(((16 * ((16 * v) >> 5)) >> 5) for v in dc)
    for cycle in range(4 * f + 62, 4 * f + 66):
        assert e_by_cycle[cycle] == (centre, 1), (cycle, e_by_cycle[cycle])
    assert e_by_cycle[4 * f + 61][0] != centre and e_by_cycle[4 * f + 66][0] != centre


def test_lms_update_word():
    weight = (100, -100, 30000, -30000)
    psi = (1024, -512, 4096, 4096)
    word = vm.lms_word(weight, psi, (-5, 7), 9)
    assert word == (100 + ((-1024 - 512) >> 9), -100 + ((1024 - 512) >> 9), 30000, -30000 + ((4096 + 4096) >> 9))
    assert vm.lms_word((32767, -32768, 0, 0), (32767, 32767, 0, 0), (1, -1), 7)[:2] == (32767, -32768)
    assert vm.lms_word((-32768, 32767, 0, 0), (32767, 32767, 0, 0), (-1, 1), 7)[:2] == (-32768, 32767)


def test_packets():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import make_cases
    replies = []

    def script(driver):
        yield from driver.power_up()
        replies.append((yield from driver.transact(make_cases.read_reg(vm.REG_ID))))
        replies.append((yield from driver.transact(make_cases.write_reg(vm.REG_DELAY, 1001), vm.RANGE)))
        replies.append((yield from driver.transact(make_cases.read_weight(0, 0), vm.BUSY)))
        replies.append((yield from driver.transact([0x70], vm.BAD_OPCODE)))

    driver = make_cases.Driver("packets", 3, echo=False)
    driver.run(script)
    assert replies[0] == [0x20, 0x01, 0x43, 0x52, 0x53]
    assert replies[1] == [0x13] and replies[2] == [0x45] and replies[3] == [0x71]


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except Exception as error:  # report every failing check, then fail
                failed += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failed else 0)
