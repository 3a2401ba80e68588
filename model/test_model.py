import math
import sys

import beq_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


@check
def saturation_edges():
    assert model.sat(511, 10) == 511
    assert model.sat(512, 10) == 511
    assert model.sat(-512, 10) == -512
    assert model.sat(-513, 10) == -512
    assert model.sat((1 << 19) + 5, 20) == (1 << 19) - 1
    assert model.negsat(-(1 << 19)) == (1 << 19) - 1
    assert model.negsat((1 << 19) - 1) == -(1 << 19) + 1
    assert model.sgn(0) == 1 and model.sgn(-1) == -1


@check
def phase_table():
    for t in range(-16, 16):
        angle = 2 * math.pi * t / 128
        cos, sin = model.phase_reference(t)
        assert cos == min(127, round(128 * math.cos(angle))), t
        assert sin == round(128 * math.sin(angle)), t
    assert model.phase_reference(-16) == (91, -91)
    assert model.phase_reference(5) == (124, 31)


@check
def decision():
    assert model.decision_error(64, 64, 127, 0, 64) == (1, 1, 2)
    # zero Q decides +1, and A*(-127) >>> 7 rounds down to -64
    assert model.decision_error(-1, 0, 127, 0, 64) == (63, -63, 2 * 63 * 63)
    assert model.decision_error(-400, 400, 127, 0, 64) == (-336, 337, 336 * 336 + 337 * 337)
    assert model.decision_error(-511, 511, 127, 0, 255)[:2] == (-257, 258)


@check
def cma_error():
    assert model.cma_error(64, 64, 64) == (0, 0)
    assert model.cma_error(100, 0, 64) == (10, 0)
    assert model.cma_error(-100, 0, 64) == (-11, 0)
    assert model.cma_error(0, 0, 64) == (0, 0)
    assert model.cma_error(511, 511, 64) == (511, 511)


@check
def mse_recursion():
    assert model.mse_step(65535, 1296, 5) == 63489
    assert model.mse_step(81, 1296, 5) == 81
    assert model.mse_step(1, 0, 1) == 0
    assert model.mse_step(0, 2 * 512 * 512, 0) == 32768


@check
def fourth_power():
    assert model.fourth_power(64, 64) == (-4, 0)
    assert model.fourth_power(64, -64) == (-4, 0)
    assert model.fourth_power(64, 0) == (1, 0)
    assert model.fourth_power(-512, -512) == (0 - 128 * 128, 0)


@check
def cordic_known_angles():
    assert model.cordic_phase(-1000000, 0) == 0
    assert model.cordic_phase(0, -1000000) == 8          # 90 degrees, worked by hand
    assert model.cordic_phase(0, 1000000) == -8
    assert model.cordic_phase(1000000, 0) == -16         # 180 degrees wraps to -16
    assert model.cordic_phase(-1000000, -1000000) == 4
    assert model.cordic_phase(-1000000, -414214) == 2    # 22.5 degrees
    for degrees in range(-170, 180, 10):
        angle = math.radians(degrees)
        v = 4_000_000
        t = model.cordic_phase(-round(v * math.cos(angle)), -round(v * math.sin(angle)))
        assert abs(t - degrees / 4 / (360 / 128)) <= 0.75, (degrees, t)


@check
def mirror():
    equalizer = model.Equalizer(7)
    equalizer.acc_i[0][0], equalizer.acc_q[0][0] = 5, -7
    equalizer.acc_i[1][1], equalizer.acc_q[1][1] = -3, 9
    equalizer.acc_i[0][2], equalizer.acc_q[0][2] = 0, -(1 << 19)
    equalizer.acc_i[1][2], equalizer.acc_q[1][2] = -(1 << 19), 4
    for k in range(7):
        equalizer.mirror(k)
    assert (equalizer.acc_i[3][6], equalizer.acc_q[3][6]) == (5, 7)
    assert (equalizer.acc_i[2][5], equalizer.acc_q[2][5]) == (3, 9)
    assert (equalizer.acc_i[3][4], equalizer.acc_q[3][4]) == (0, (1 << 19) - 1)
    assert (equalizer.acc_i[2][4], equalizer.acc_q[2][4]) == ((1 << 19) - 1, 4)


@check
def initial_taps():
    equalizer = model.Equalizer(7)
    equalizer.load(None)
    taps = equalizer.tap_list()
    for f in range(4):
        for k in range(7):
            expected = (256, 0) if f in (0, 3) and k == 3 else (0, 0)
            assert taps[f][k] == expected


@check
def update_latency():
    # Two lone x samples, at sample 100 (seen by output 51 through the centre
    # tap) and at sample 114 (output 58). Output 51 gives ex = -16, whose update
    # moves every xx and xy tap by +512 - 512j on the accumulator, so Q becomes
    # -1 after the shift. Output 58 must see it and output 57 must not.
    preamble = [[0] * 8 for _ in range(model.SYMBOLS)]
    preamble[50][0] = 64
    preamble[57][0] = 64
    config = model.Config(passes_field=1)
    result = model.acquire(preamble, None, 6, config, 7, keep_outputs=True)
    outputs = {n: result.outputs[n - 3] for n in range(3, model.SYMBOLS)}
    assert outputs[51] == (64, 0, 0, 0)
    assert outputs[57] == (0, 0, 0, 0)
    assert outputs[58] == (64, -1, -1, -1)
    # output 58 repeats the same update, so the centre tap ends at 257 - 1j
    assert result.taps[0][3] == (257, -1)
    assert result.taps[0][0] == (1, -1)
    assert result.taps[2][3] == (-1, -1)
    assert result.taps[3][3] == (257, 1)


@check
def gap_classes():
    config = model.Config()
    assert model.gap_class(config, True, 0, 0x1007FF, 0x100000) == 0
    assert model.gap_class(config, True, 0, 0x100800, 0x100000) == 1
    assert model.gap_class(config, True, 1, 0x000010, 0xFFFF00) == 0
    assert model.gap_class(config, True, 0, 0x180000, 0x100000) == 3
    assert model.gap_class(config, True, 2, 0x100001, 0x100000) == 3
    assert model.gap_class(config, False, 0, 0x100001, 0x100000) == 3
    assert [config.step_code(c) for c in range(4)] == [8, 7, 6, 5]


@check
def pass_schedule():
    config = model.Config()
    assert model.pass_modes(config, None) == ["constrained"] * 8
    assert model.pass_modes(config, 1) == ["constrained"] * 2 + ["free"] * 4 + ["dd"] * 2
    assert model.pass_modes(config, 6) == ["constrained"] * 7 + ["dd"]
    assert model.Config(passes_field=0).passes == 8 and model.Config(passes_field=12).passes == 8


@check
def preamble_after_reset():
    # cap_rst_n low at edges 10 to 41, so edge 42 is the first with it high
    # and edge 47 the sixth after the pulse
    idle = [[0] * 8 for _ in range(model.SYMBOLS)]
    first = model.first_cap_edge_at_or_after(13)
    events = [model.Event(13, model.KIND_CAP_RESET, 32),
              model.Event(20, model.KIND_PREAMBLE_AFTER_CAP_RESET, 1 << 8),
              model.Event(2000, model.KIND_END)]
    beats = model.System(events, [idle], model.NOMINAL).expand()[0]
    assert first == 10 and beats[0][0] == model.cap_edge_time(47), beats[0]

    # rst_n rises at the falling clk_fast edge half a cycle before cycle 164;
    # the first clk_cap edge after it is edge 121 at cycle 164.56
    events = [model.Event(100, model.KIND_RESET, 64),
              model.Event(120, model.KIND_PREAMBLE_AFTER_CAP_RESET, 1 << 8),
              model.Event(2000, model.KIND_END)]
    beats = model.System(events, [idle], model.NOMINAL).expand()[0]
    assert beats[0][0] == model.cap_edge_time(126), beats[0]


def main():
    failed = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
