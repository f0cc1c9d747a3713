#!/usr/bin/env python3
"""Writes the bench scripts in tests/cases/ from the reference model (make cases)."""

import argparse
import os
import sys

import numpy as np

import frames
import mooring_qp as m
import servo_plant as plant
from script import (ALL, OP_READY_DELAY, OP_ACCESS_RESET, OP_AW_ALONE, OP_AXIL_ABORT, OP_AXIL_RESET, OP_FIGURES, OP_HOLD_IN,
                    OP_HOLD_OUT, OP_IRQ, OP_OUT_WAIT, OP_PERF, OP_RACE, OP_RACE_CHECK, OP_WAIT_IN, OP_WAIT_OUT,
                    STATUS_BUSY, STATUS_DONE, STATUS_FRAME_ERROR, Script, nonzero)

GENERATOR = 'model/gen_cases.py'
TARGETS = [(0.5, 300.0), (-0.4, 250.0), (0.8, 400.0), (0.3, 200.0)]
SWEEP = 14
PULSE_WAIT = 1259
IRQ_WAIT = 64

# STATUS bits that hold the outcome of the last solve, which a read during a solve does not check
SOLVE_FIELDS = 0x1F84
BUSY_MASK = ALL & ~SOLVE_FIELDS


class Servo:
    """Problems of one servo drive, time-varying from step to step."""

    def __init__(self, seed):
        self.plant = plant.Plant(seed)
        self.garbage = np.random.default_rng(seed + 1000)
        self.noise = np.random.default_rng(seed + 2000)

    def images(self, step, targets=TARGETS):
        stages, terminal = self.plant.problem(step)
        image = frames.matrix_image(plant.quantize_stages(stages), m.to_codes(-terminal), self.garbage)
        xref, uref = plant.reference_trajectory(targets, step)
        reference = frames.reference_image(m.to_codes(xref), m.to_codes(uref))
        return image, reference, stages

    def advance(self, stages, x, result):
        """Measured state one stage later, with the first input of the trajectory applied."""
        u = np.array(m.unpack_word(result.words[0]), dtype=float) / 4096.0
        following = stages[0]['a'] @ x + stages[0]['b'] @ u
        return following + self.noise.normal(0.0, 0.002, x.shape)


def state_words(x):
    return frames.state_image(m.to_codes(x))


def state_frame(x):
    return frames.frame(frames.state_segment(state_words(x)))


def finish_solve(s, iterations):
    """Wait for the trajectory, then check STATUS, RESIDUALS and the cycle counters."""
    s.wait_output()
    s.status()
    s.read(m.ADDR_RESIDUALS)
    s.rec(OP_PERF, 0, iterations)


# Runs

def workload():
    """Updates back to back with warm starts, each with a new x_0; the figures come from here."""
    s = Script('workload', 11)
    servo = Servo(11)
    config = plant.default_config()
    tolerance = (config.tol_primal, config.tol_dual)
    config.tol_primal = config.tol_dual = 0
    s.step('config')
    s.configure(config)
    s.write(m.ADDR_IRQ_ENABLE, 1)
    s.ctrl(run=1, warm=1)

    # first update: a cold start of 16 iterations, measured at the ports
    s.step('update0')
    x = np.zeros(m.NX)
    image, reference, stages = servo.images(0)
    _, result = s.send(frames.full_frame(image, reference, state_words(x)), first_mark=True)
    assert result.iterations == 16 and not result.converged and not result.warm_run
    s.wait_output()
    s.irq(1, IRQ_WAIT)
    s.status()
    s.read(m.ADDR_RESIDUALS)
    s.rec(OP_PERF, 3, 16)
    s.write(m.ADDR_STATUS, STATUS_DONE)
    s.irq(0, IRQ_WAIT)
    s.write(m.ADDR_TOL, tolerance[0] | tolerance[1] << 16)

    # warm-started updates back to back, new gains, references and x_0 each time
    s.step('warm')
    for update in range(1, 6):
        x = servo.advance(stages, x, result)
        image, reference, stages = servo.images(update)
        _, result = s.send(frames.full_frame(image, reference, state_words(x)))
        assert result.warm_run

    # an update of two stages' rows, part of the references and x_0; partial ranges keep the flags
    s.step('partial')
    x = servo.advance(stages, x, result)
    image, reference, stages = servo.images(6)
    _, result = s.send(frames.frame(frames.matrix_segment(image, 5 * 33, 66, ignored=0x5A5A00003C00A600),
                                    frames.reference_segment(reference, 0, 21, ignored=0xA5A50000C2005800),
                                    frames.state_segment(state_words(x), ignored=-1)))
    assert result.warm_run

    # updates of x_0 alone
    s.step('state')
    for update in range(6, 9):
        x = servo.advance(stages, x, result)
        _, result = s.send(state_frame(x))
        assert result.warm_run
    s.wait_output()
    s.status()
    s.read(m.ADDR_RESIDUALS)
    s.rec(OP_PERF, 0, result.iterations)
    s.rec(OP_FIGURES, 1)
    return s


def cold_reference():
    """Cold start at x_0 = 0 with a reference, at ITER_LIMIT 1, 2 and 16."""
    s = Script('cold_reference', 12)
    servo = Servo(12)
    config = plant.default_config()
    config.iter_limit = 1
    config.tol_primal = config.tol_dual = 0
    s.step('config')
    s.configure(config)
    image, reference, _ = servo.images(3)
    s.send(frames.full_frame(image, reference, state_words(np.zeros(m.NX)), matrix_rows=512))
    s.send_wait()
    s.status()

    s.step('limit1')
    _, result = s.ctrl(start=1)
    assert nonzero(result) and result.iterations == 1
    finish_solve(s, 1)

    s.step('limitreg')
    s.write(m.ADDR_ITER_LIMIT, 0)
    s.write(m.ADDR_ITER_LIMIT, 17)
    s.read(m.ADDR_ITER_LIMIT)
    s.write(m.ADDR_ITER_LIMIT, 2)
    _, result = s.ctrl(start=1)
    assert result.iterations == 2
    finish_solve(s, 2)

    s.step('limit16')
    s.write(m.ADDR_ITER_LIMIT, 16)
    s.read(m.ADDR_ITER_LIMIT)
    _, result = s.ctrl(start=1)
    assert result.iterations == 16 and not result.converged
    finish_solve(s, 16)
    s.rec(OP_FIGURES, 0)
    return s


def convergence():
    """Early convergence with loose tolerances, then warm starts that converge sooner."""
    s = Script('convergence', 13)
    servo = Servo(13)
    config = plant.default_config()
    config.tol_primal = m.to_code(0.01)
    config.tol_dual = m.to_code(0.004)
    config.iter_limit = 12
    s.step('config')
    s.configure(config)
    s.ctrl(run=1, warm=1)
    x = np.array([0.05, 0.0, 0.0] * 4)
    image, reference, stages = servo.images(5)
    _, result = s.send(frames.full_frame(image, reference, state_words(x)))
    assert result.converged and result.iterations < config.iter_limit, result.iterations
    finish_solve(s, result.iterations)

    s.step('warm')
    for update in range(3):
        x = servo.advance(stages, x, result)
        _, result = s.send(state_frame(x))
        assert result.converged and result.iterations < config.iter_limit and result.warm_run
        finish_solve(s, result.iterations)

    s.step('dualtol')
    s.ctrl(run=0, warm=0)
    s.write(m.ADDR_TOL, m.to_code(0.05) | 0 << 16)
    s.write(m.ADDR_ITER_LIMIT, 9)
    _, result = s.ctrl(start=1, warm=1)
    assert result.iterations != 9 or not result.converged
    finish_solve(s, result.iterations)

    # every iteration limit up to 6 from a state that drives both bounds, with its residuals
    s.step('limits')
    s.write(m.ADDR_TOL, 0)
    s.send(state_frame(np.array([2.0, 1.4, 0.5, -2.0, -1.4, -0.5, 1.5, 1.2, 0.3, -1.8, 1.0, 0.2])))
    s.send_wait()
    primal = set()
    for limit in range(1, 7):
        s.write(m.ADDR_ITER_LIMIT, limit)
        _, result = s.ctrl(start=1, warm=limit % 2)
        assert result.iterations == limit
        primal.add(result.primal)
        finish_solve(s, limit)
    assert len(primal) >= 5

    # input bounds a few LSB inside the largest input of one axis, so that the primal residual is the
    # largest of several candidates that lie close together in one vector lane
    s.step('nearmax')
    s.write(m.ADDR_ITER_LIMIT, 1)
    wide = s.core.config.copy()
    wide.u_min = [-32768] * m.NU
    wide.u_max = [32767] * m.NU
    wide.x_min = [-32768] * m.NX
    wide.x_max = [32767] * m.NX
    for address, value in m.config_writes(wide):
        if address >= m.ADDR_X_BOUND:
            s.write(address, value)
    free = m.solve(s.core.problem(), s.core.config)
    for axis in range(m.NU):
        for offset in (5, 7):
            peak = int(np.max(np.abs(free.z[:, axis])))
            bound = peak - offset
            s.write(m.ADDR_U_BOUND + 4 * axis, (-bound & 0xFFFF) | bound << 16)
            _, result = s.ctrl(start=1)
            assert result.primal == offset
            finish_solve(s, 1)
        s.write(m.ADDR_U_BOUND + 4 * axis, 0x7FFF8000)
    s.rec(OP_FIGURES, 0)
    return s


def saturation():
    """Values that saturate the MAC, the vector unit, the linear cost and the dual residual."""
    s = Script('saturation', 14)
    rng = np.random.default_rng(14)
    stages = []
    for k in range(m.N - 1):
        stages.append({
            'negk': rng.integers(-12000, 12000, (4, 12)),
            'ab': rng.integers(-9000, 9000, (12, 16)) + np.hstack([np.eye(12, dtype=np.int64) * 8000,
                                                                   np.zeros((12, 4), dtype=np.int64)]),
            'bt': rng.integers(-16000, 16000, (4, 12)),
            'c2nkt': rng.integers(-9000, 9000, (12, 16)),
            'nc1': rng.integers(-20000, 20000, (4, 4)),
        })
    image = frames.matrix_image(stages, rng.integers(-20000, 20000, (12, 12)), rng)
    xref = rng.integers(-30000, 30000, (m.N, m.NX))
    uref = rng.integers(-30000, 30000, (m.N - 1, m.NU))
    reference = frames.reference_image(xref, uref)
    x0 = np.array([30000, -30000, 28000, -26000] * 3, dtype=np.int64)

    config = m.Config()
    config.rho = 0x7FFF
    config.q = [0x7FFF] * m.NX
    config.r = [-0x8000] * m.NU
    config.x_min = [-20000] * m.NX
    config.x_max = [24000] * m.NX
    config.iter_limit = 3
    s.step('config')
    s.configure(config)
    s.send(frames.full_frame(image, reference, frames.state_image(x0)))
    s.send_wait()

    s.step('cold')
    m.saturations.update(mac=0, vector=0)
    _, result = s.ctrl(start=1)
    assert m.saturations['mac'] > 100 and result.dual == 0x7FFF
    finish_solve(s, result.iterations)

    s.step('warm')
    m.saturations.update(mac=0, vector=0)
    _, result = s.ctrl(start=1, warm=1)
    assert result.warm_run and m.saturations['vector'] > 0 and m.saturations['mac'] > 0
    finish_solve(s, result.iterations)

    # states that fall by 2 LSB a stage against a bound 5 to 15 LSB below x_0, one vector lane at a time:
    # the primal residual is the first of a falling run of candidates
    s.step('decay')
    zero = {'negk': np.zeros((4, 12), dtype=np.int64), 'bt': np.zeros((4, 12), dtype=np.int64),
            'c2nkt': np.zeros((12, 16), dtype=np.int64), 'nc1': np.zeros((4, 4), dtype=np.int64),
            'ab': np.hstack([np.eye(12, dtype=np.int64) * 4095, np.zeros((12, 4), dtype=np.int64)])}
    decay = frames.matrix_image([zero] * (m.N - 1), np.zeros((12, 12), dtype=np.int64), rng)
    x_start = 8000
    quiet = m.Config()
    quiet.iter_limit = 1
    s.configure(quiet)
    s.send(frames.full_frame(decay, frames.reference_image(np.zeros((m.N, m.NX), dtype=np.int64),
                                                           np.zeros((m.N - 1, m.NU), dtype=np.int64)),
                             frames.state_image(np.full(12, x_start, dtype=np.int64))))
    s.send_wait()
    for element in (0, 1, 2, 3, 7, 11):
        for offset in (5, 7, 13):
            bound = x_start - offset
            s.write(m.ADDR_X_BOUND + 4 * element, (-32768 & 0xFFFF) | bound << 16)
            _, result = s.ctrl(start=1)
            assert result.primal == offset and result.iterations == 1
            finish_solve(s, 1)
        s.write(m.ADDR_X_BOUND + 4 * element, 0x7FFF8000)

    s.step('unbound')
    s.configure(config)
    s.send(frames.full_frame(image, reference, frames.state_image(x0)))
    s.send_wait()
    s.write(m.ADDR_U_BOUND + 0, 0x7FFF8000)
    s.write(m.ADDR_X_BOUND + 4, 0x7FFF8000)
    s.write(m.ADDR_RHO, 0x1000)
    m.saturations.update(mac=0, vector=0)
    _, result = s.ctrl(start=1, warm=1)
    assert m.saturations['vector'] > 0
    finish_solve(s, result.iterations)
    s.rec(OP_FIGURES, 0)
    return s


def backpressure():
    """Random gaps on the input, random and heavy back-pressure on the output."""
    s = Script('backpressure', 15)
    servo = Servo(15)
    config = plant.default_config()
    config.iter_limit = 3
    s.step('config')
    s.configure(config)
    s.ctrl(run=1, warm=1)
    s.in_mode(80)
    s.out_mode(1, 128)
    x = np.array([0.1, 0.0, 0.0, -0.1, 0.0, 0.0, 0.2, 0.0, 0.0, 0.0, 0.0, 0.0])
    image, reference, stages = servo.images(7)
    _, result = s.send(frames.full_frame(image, reference, state_words(x)))

    s.step('warm')
    for update in range(4):
        x = servo.advance(stages, x, result)
        _, result = s.send(state_frame(x))
    s.wait_output()
    s.status()

    s.step('heavy')
    s.out_mode(1, 235)
    s.in_mode(200)
    x = servo.advance(stages, x, result)
    image, reference, stages = servo.images(8)
    _, result = s.send(frames.frame(frames.reference_segment(reference), frames.state_segment(state_words(x))))
    x = servo.advance(stages, x, result)
    _, result = s.send(state_frame(x))
    finish_solve(s, result.iterations)

    s.step('bursts')
    s.out_mode(1, 60)
    s.in_mode(30)
    image, reference, stages = servo.images(9)
    _, result = s.send(frames.full_frame(image, reference, state_words(x)))
    finish_solve(s, result.iterations)
    s.rec(OP_FIGURES, 0)
    return s


def load_problem(s, servo, step=0, x=None):
    image, reference, stages = servo.images(step)
    if x is None:
        x = np.array([0.1, 0.02, 0.0, -0.05, 0.0, 0.0, 0.15, 0.0, 0.0, 0.0, 0.01, 0.0])
    s.send(frames.full_frame(image, reference, state_words(x)))
    s.send_wait()
    return image, reference, x


def frame_errors():
    """Every cause of a frame error, each followed by a start or a warm start, then full reloads."""
    s = Script('frame_errors', 16)
    servo = Servo(16)
    config = plant.default_config()
    config.iter_limit = 2
    s.step('config')
    s.configure(config)
    s.write(m.ADDR_IRQ_ENABLE, 2)
    image, reference, x = load_problem(s, servo)
    _, result = s.ctrl(start=1)
    finish_solve(s, 2)
    x_words = state_words(x)

    junk = 0x0123456789ABCDEF
    cases = [
        ('kind', frames.raw_frame(frames.state_segment(x_words) + [frames.header(5, 0, 2), junk, junk])),
        ('kind0', frames.raw_frame([frames.header(0, 0, 1, True), junk])),
        ('count0', frames.raw_frame([frames.header(3, 0, 0, True), junk])),
        ('rows', frames.raw_frame([frames.header(1, 0, 6, True)] + [junk] * 6)),
        ('rowend', frames.raw_frame([frames.header(1, 505, 32, True)] + [junk] * 32)),
        ('refend', frames.raw_frame([frames.header(2, 60, 4, True)] + [junk] * 4)),
        ('x0end', frames.raw_frame([frames.header(3, 2, 2, True), junk, junk])),
        ('hdrlast', frames.raw_frame([frames.header(3, 0, 3, True)], tlast_at=0)),
        ('midseg', frames.raw_frame([frames.header(2, 0, 8, True)] + [junk] * 8, tlast_at=4)),
        ('segend', frames.raw_frame(frames.state_segment(x_words) + frames.state_segment(x_words, last=True),
                                    tlast_at=3)),
        ('late', frames.raw_frame([frames.header(3, 0, 2, True), junk, junk, junk, junk])),
    ]
    expected_cause = [0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 3]
    # the first case of each cause starts from a valid problem, the others from cleared flags
    reloads = {'kind', 'count0', 'hdrlast', 'late'}
    for (name, beats), cause in zip(cases, expected_cause):
        s.step(name)
        s.ctrl(run=0, warm=0)
        if name in reloads and not s.core.problem_valid:
            load_problem(s, servo, x=x)
        s.ctrl(run=1, warm=1)
        outcome, _ = s.send(beats)
        assert outcome['cause'] == cause, (name, outcome)
        s.send_wait()
        s.status()
        s.irq(1, IRQ_WAIT)
        s.ctrl(start=1, warm=1)
        s.ctrl(start=1, warm=0)
        s.read(m.ADDR_CTRL)
        s.write(m.ADDR_STATUS, STATUS_FRAME_ERROR)
        s.irq(0, IRQ_WAIT)
        s.status()

    # good frames that do not cover a whole range leave the flags clear
    s.step('cover')
    s.ctrl(run=1, warm=1)
    for beats in (frames.frame(frames.matrix_segment(image, 1, 506)),
                  frames.frame(frames.matrix_segment(image, 0, 254), frames.matrix_segment(image, 254, 253)),
                  frames.frame(frames.reference_segment(reference, 0, 62), frames.reference_segment(reference, 62, 1)),
                  frames.frame(frames.state_segment(x_words, 0, 2), frames.state_segment(x_words, 2, 1))):
        outcome, result = s.send(beats)
        assert outcome['good'] and result is None and not s.core.problem_valid
        s.send_wait()
        s.status()
    s.write(m.ADDR_STATUS, STATUS_FRAME_ERROR)

    # a reload cut by an early tlast, then a state frame alone: no solve
    s.step('cutload')
    s.ctrl(run=1, warm=1)
    beats = frames.full_frame(image, reference, x_words)
    beats = [(data, index == 1000) for index, (data, _) in enumerate(beats[:1001])]
    outcome, _ = s.send(beats)
    assert outcome['cause'] == m.CAUSE_EARLY_TLAST
    s.send_wait()
    s.status()
    outcome, result = s.send(state_frame(x))
    assert result is None and s.core.state_valid and not s.core.problem_valid
    s.send_wait()
    s.status()
    s.ctrl(start=1)
    s.write(m.ADDR_STATUS, STATUS_FRAME_ERROR)

    # the full reload runs cold although the start asks for a warm one
    s.step('reload')
    _, result = s.send(frames.full_frame(image, reference, x_words))
    assert result is not None and not result.warm_run
    finish_solve(s, result.iterations)
    _, result = s.send(state_frame(x * 0.5))
    assert result.warm_run
    finish_solve(s, result.iterations)
    s.rec(OP_FIGURES, 0)
    return s


def start_races():
    """CTRL.start during a frame, during output back-pressure, and against a frame's first beat."""
    s = Script('start_races', 17)
    servo = Servo(17)
    config = plant.default_config()
    config.iter_limit = 1
    s.step('config')
    s.configure(config)
    image, reference, x = load_problem(s, servo)

    s.step('inframe')
    s.rec(OP_HOLD_IN, 1, 700)
    s.send(frames.full_frame(image, reference, state_words(x)))
    s.rec(OP_WAIT_IN, 0, 700)
    s.ctrl(start=1, busy=True)
    s.status(busy=True)
    s.rec(OP_HOLD_IN, 0, 0)
    s.send_wait()
    s.status()

    s.step('outwait')
    s.rec(OP_HOLD_OUT, 1, 3)
    s.ctrl(start=1)
    s.rec(OP_WAIT_OUT, 0, 3)
    s.wait(40)
    s.ctrl(start=1, busy=True)
    s.write(m.ADDR_TOL, 0x00100010, busy=True)
    s.status(busy=True, mask=BUSY_MASK)
    s.rec(OP_HOLD_OUT, 0, 0)
    finish_solve(s, 1)
    s.read(m.ADDR_TOL)

    # the start write against the first beat of a frame, 0 to SWEEP-1 cycles apart; the frame is long enough
    # that it is still open when the start is taken
    for delay in range(SWEEP):
        s.step('race%d' % delay)
        x_new = x + 0.01 * (delay + 1)
        s.rec(OP_HOLD_IN, 1, 0)
        before = s.fork_core()
        s.send(frames.frame(frames.reference_segment(reference), frames.state_segment(state_words(x_new))))
        s.rec(OP_HOLD_IN, 0, delay)
        s.write(m.ADDR_CTRL, 1, any_resp=True, starts_ok=True, model=False)
        s.rec(OP_RACE, 0, delay)

        # the start came first: a solve of the problem before this frame, which waits for its output
        def won():
            s.expect_output(before.start_solve(False))
            s.pending.pop()
            s.rec(OP_OUT_WAIT)
        s.branch(m.OKAY, won)
        s.send_wait()
        s.ctrl(start=1)
        finish_solve(s, 1)
    s.rec(OP_RACE_CHECK, 0, SWEEP)
    s.rec(OP_FIGURES, 0)
    return s


def registers():
    """Reset values, strobes, refused writes, write-1-to-clear against new events, read with write."""
    s = Script('registers', 18)
    servo = Servo(18)

    s.step('reset')
    for address in range(0, 0x100, 4):
        s.read(address)
    s.irq(0)

    s.step('strobes')
    for address in [m.ADDR_TOL, m.ADDR_RHO] + list(range(m.ADDR_Q, m.ADDR_R + 8, 4)) + \
            list(range(m.ADDR_X_BOUND, m.ADDR_U_BOUND + 16, 4)):
        for lane in range(4):
            s.write(address, 0x11223344 * (lane + 1) & 0xFFFFFFFF, strobe=1 << lane)
            s.read(address)
        s.write(address, 0x5A5AA5A5, strobe=0x9)
        s.read(address)
    for address in list(range(m.ADDR_Q, m.ADDR_Q + 24, 4)) + [m.ADDR_R, m.ADDR_R + 4] + \
            list(range(m.ADDR_X_BOUND, m.ADDR_U_BOUND + 16, 4)):
        s.write(address, (address * 0x01030507) & 0xFFFFFFFF)
    for address in list(range(m.ADDR_Q, m.ADDR_Q + 24, 4)) + [m.ADDR_R, m.ADDR_R + 4] + \
            list(range(m.ADDR_X_BOUND, m.ADDR_U_BOUND + 16, 4)):
        s.read(address)

    s.step('refused')
    s.write(m.ADDR_ITER_LIMIT, 0)
    s.write(m.ADDR_ITER_LIMIT, 17)
    s.write(m.ADDR_ITER_LIMIT, 1)
    s.read(m.ADDR_ITER_LIMIT)
    s.write(m.ADDR_ITER_LIMIT, 16)
    s.write(m.ADDR_RESIDUALS, 0x12345678)
    s.write(0x38, 0x1)
    s.write(0xF0, 0x1)
    s.write(m.ADDR_CTRL, 0x7)
    s.read(m.ADDR_CTRL)
    s.write(m.ADDR_CTRL, 0x6)
    s.read(m.ADDR_CTRL)
    s.write(m.ADDR_CTRL, 0x1, strobe=0x2)
    s.read(m.ADDR_CTRL)
    s.write(m.ADDR_CTRL, 0x0)
    s.write(m.ADDR_STATUS, ALL)
    s.status()
    s.write(m.ADDR_IRQ_ENABLE, 3)
    s.read(m.ADDR_IRQ_ENABLE)
    s.irq(0)
    s.rec(OP_AW_ALONE, 0, 3 << 48 | m.ADDR_TOL << 40 | 0xF << 36 | 0x00200010)
    s.core.write(m.ADDR_TOL, 0x00200010)
    s.read(m.ADDR_TOL)

    # a slow master: the answers must hold while BREADY and RREADY are low
    s.step('slow')
    s.rec(OP_READY_DELAY, 0, 6)
    s.write(m.ADDR_TOL, 0x00300020)
    s.read(m.ADDR_TOL)
    s.read(0x38)
    s.write(0x38, 0)
    s.rec(OP_READY_DELAY, 0, 0)

    s.step('together')
    s.write_read(m.ADDR_TOL, 0x00300020)
    s.write_read(m.ADDR_Q, 0x01000200)
    s.write_read(m.ADDR_IRQ_ENABLE, 0x1)

    # real configuration and a problem
    s.step('load')
    config = plant.default_config()
    config.iter_limit = 1
    s.configure(config)
    image, reference, x = load_problem(s, servo)

    s.step('busy')
    s.rec(OP_HOLD_IN, 1, 5)
    s.send(frames.full_frame(image, reference, state_words(x)))
    s.rec(OP_WAIT_IN, 0, 5)
    s.status(busy=True)
    s.write(m.ADDR_TOL, 0x1, busy=True)
    s.write(m.ADDR_RHO, 0x1, busy=True)
    s.write(m.ADDR_ITER_LIMIT, 4, busy=True)
    s.write(m.ADDR_U_BOUND, 0x1, busy=True)
    s.write(m.ADDR_IRQ_ENABLE, 3, busy=True)
    s.write(m.ADDR_STATUS, STATUS_DONE, busy=True)
    s.read(m.ADDR_TOL)
    s.read(m.ADDR_IRQ_ENABLE)
    s.rec(OP_READY_DELAY, 0, 12)
    s.rec(OP_HOLD_IN, 0, 4)
    s.read(m.ADDR_STATUS, s.core.status(), ALL & ~STATUS_BUSY)
    s.rec(OP_READY_DELAY, 0, 0)
    s.send_wait()
    s.write(m.ADDR_ITER_LIMIT, 16)
    _, result = s.ctrl(start=1)
    s.wait(200)
    s.status(busy=True, mask=BUSY_MASK)
    s.rec(OP_READY_DELAY, 0, 40)
    for _ in range(4):
        s.read(m.ADDR_RESIDUALS, record_only=True)
        s.wait(500)
    s.rec(OP_READY_DELAY, 0, 0)
    s.read(m.ADDR_ITER_LIMIT)
    s.write(m.ADDR_ITER_LIMIT, 2, busy=True)
    s.write(m.ADDR_Q, 0x1, busy=True)
    s.ctrl(start=1, busy=True)
    s.write(m.ADDR_IRQ_ENABLE, 0, busy=True)
    s.write(m.ADDR_IRQ_ENABLE, 1, busy=True)
    finish_solve(s, result.iterations)
    s.irq(1, IRQ_WAIT)
    s.write(m.ADDR_STATUS, ALL, strobe=0xE)
    s.status()
    s.write(m.ADDR_IRQ_ENABLE, 0)
    s.irq(0, IRQ_WAIT)
    s.write(m.ADDR_IRQ_ENABLE, 1)
    s.irq(1, IRQ_WAIT)
    s.write(m.ADDR_ITER_LIMIT, 1)

    # write 1 to clear frame_error against a new frame error, 0 to SWEEP-1 cycles apart
    s.write(m.ADDR_IRQ_ENABLE, 2)
    junk = 0x0F0F0F0F0F0F0F0F
    bad = frames.raw_frame([frames.header(9, 0, 1), junk])
    for delay in range(SWEEP):
        s.step('ferr%d' % delay)
        s.send(bad)
        s.send_wait()
        s.irq(1, IRQ_WAIT)
        s.rec(OP_HOLD_IN, 1, 0)
        s.send(bad)
        s.rec(OP_HOLD_IN, 0, delay)
        s.write(m.ADDR_STATUS, STATUS_FRAME_ERROR)
        s.send_wait()
        s.read(m.ADDR_STATUS, s.core.status(), ALL & ~STATUS_FRAME_ERROR)
        s.rec(OP_RACE, 1, 3 << 8 | delay)
        s.rec(OP_IRQ, 3, IRQ_WAIT << 16 | delay << 8)
        s.write(m.ADDR_STATUS, STATUS_FRAME_ERROR)
        s.irq(0, IRQ_WAIT)
    s.rec(OP_RACE_CHECK, 0, SWEEP)

    # write 1 to clear done against the last output beat
    s.step('reload')
    image, reference, x = load_problem(s, servo, x=x)
    s.write(m.ADDR_IRQ_ENABLE, 1)
    for delay in range(SWEEP):
        s.step('done%d' % delay)
        s.rec(OP_HOLD_OUT, 1, 14)
        _, result = s.ctrl(start=1)
        s.rec(OP_WAIT_OUT, 0, 14)
        s.rec(OP_HOLD_OUT, 0, delay)
        s.write(m.ADDR_STATUS, STATUS_DONE, busy=True)
        s.wait_output()
        s.read(m.ADDR_STATUS, s.core.status(), ALL & ~STATUS_DONE)
        s.rec(OP_RACE, 1, 1 << 8 | delay)
        s.rec(OP_IRQ, 3, IRQ_WAIT << 16 | delay << 8)
        s.write(m.ADDR_STATUS, STATUS_DONE)
        s.irq(0, IRQ_WAIT)
    s.rec(OP_RACE_CHECK, 0, SWEEP)
    s.rec(OP_PERF, 0, 1)
    s.rec(OP_FIGURES, 0)
    return s


def reset_core():
    """rst_n alone at power-up, during a frame, a solve, the output and register accesses."""
    s = Script('reset_core', 19)
    servo = Servo(19)
    config = plant.default_config()
    config.iter_limit = 2
    x = np.array([0.1, 0.02, 0.0, -0.05, 0.0, 0.0, 0.15, 0.0, 0.0, 0.0, 0.01, 0.0])
    image, reference, _ = servo.images(2)
    everything = frames.full_frame(image, reference, state_words(x))

    # a state frame alone after power-up does not make a problem
    s.step('powerup')
    s.ctrl(run=1, warm=1)
    _, result = s.send(state_frame(x))
    assert result is None
    s.send_wait()
    s.status()
    s.ctrl(start=1)

    # during a frame, then a frame and a read in the first cycle after
    s.step('inframe')
    s.configure(config)
    s.ctrl(run=0)
    s.send(everything)
    s.rec(OP_WAIT_IN, 0, 900)
    s.core_reset(6, flush_in=True, beats=state_frame(x))
    s.read(m.ADDR_STATUS, 0, ALL & ~(STATUS_BUSY | 1 << 18))
    s.send_wait()
    s.status()
    s.read(m.ADDR_TOL)
    s.read(m.ADDR_ITER_LIMIT)

    # during a solve; the next warm start after a reload runs cold
    s.step('insolve')
    s.configure(config)
    s.write(m.ADDR_ITER_LIMIT, 16)
    s.send(everything)
    s.send_wait()
    s.ctrl(start=1)
    s.wait(3000)
    s.core_reset(8, flush_out=True)
    s.status()
    s.ctrl(start=1, warm=1)
    s.configure(config)
    s.send(everything)
    s.send_wait()
    _, result = s.ctrl(start=1, warm=1)
    assert not result.warm_run
    finish_solve(s, result.iterations)
    _, result = s.ctrl(start=1, warm=1)
    assert result.warm_run
    finish_solve(s, result.iterations)

    # at several phases of a solve, each followed by a reload and a checked solve
    # At 225 the last row issued writes column 10 of broadcast bank 0. The engine keeps that row's controls
    # through the reset, and the next solve must not write them again after loading xref_15 into bank 0.
    for phase in (20, 150, 225, 420, 800, 1250, 2300):
        s.step('phase%d' % phase)
        s.ctrl(start=1, warm=1)
        s.wait(phase)
        s.core_reset(4, flush_out=True)
        s.status()
        s.configure(config)
        s.send(everything)
        s.send_wait()
        _, result = s.ctrl(start=1, warm=1)
        assert not result.warm_run
        finish_solve(s, result.iterations)

    # a pulse shorter than a cycle, in the cycle after the first iteration's residual test
    # The residual registers load three cycles after that test, one cycle after the synchronized reset ends,
    # so RESIDUALS reads 0 afterwards only if the pulse also cleared the delay line between them.
    s.step('pulse')
    s.ctrl(start=1, warm=1)
    s.wait(PULSE_WAIT)
    s.core_reset(0, flush_out=True, short=True)
    s.status()
    s.read(m.ADDR_RESIDUALS)
    s.configure(config)
    s.send(everything)
    s.send_wait()
    _, result = s.ctrl(start=1, warm=1)
    assert not result.warm_run
    finish_solve(s, result.iterations)

    # while output words stream without back-pressure
    s.step('streamout')
    s.ctrl(start=1, warm=1)
    s.rec(OP_WAIT_OUT, 0, 7)
    s.core_reset(4, flush_out=True)
    s.status()
    s.configure(config)
    s.send(everything)
    s.send_wait()
    _, result = s.ctrl(start=1, warm=1)
    finish_solve(s, result.iterations)

    # during the output
    s.step('inoutput')
    s.rec(OP_HOLD_OUT, 1, 5)
    s.ctrl(start=1, warm=1)
    s.rec(OP_WAIT_OUT, 0, 5)
    s.wait(30)
    s.core_reset(4, flush_out=True)
    s.status()
    s.rec(OP_HOLD_OUT, 0, 0)
    s.read(m.ADDR_RESIDUALS)

    # register accesses in flight, then a read issued during the reset
    s.step('access')
    s.rec(OP_ACCESS_RESET, 0, 10 << 48 | m.ADDR_TOL << 40 | 0xF << 36 | 0x00440033)
    s.core.reset_core()
    s.read(m.ADDR_TOL)
    s.rec(OP_ACCESS_RESET, 1, 10 << 48 | m.ADDR_STATUS << 40)
    s.core.reset_core()
    s.rec(OP_ACCESS_RESET, 8, 10 << 48 | m.ADDR_TOL << 40 | 0xF << 36 | 0x00660055)
    s.core.reset_core()
    s.core.write(m.ADDR_TOL, 0x00660055)
    s.read(m.ADDR_TOL)
    s.rec(OP_ACCESS_RESET, 9, 10 << 48 | m.ADDR_ITER_LIMIT << 40)
    s.core.reset_core()
    s.write(m.ADDR_IRQ_ENABLE, 1)
    s.read(m.ADDR_IRQ_ENABLE)

    # answers held by a slow master across rst_n, a write and then a read
    s.step('held')
    value = 0x00770011
    resp, _ = s.core.write(m.ADDR_TOL, value)
    s.rec(OP_ACCESS_RESET, 16, 6 << 48 | m.ADDR_TOL << 40 | 0xF << 36 | resp << 32 | value)
    s.core.reset_core()
    s.read(m.ADDR_TOL)
    s.write(m.ADDR_TOL, value)
    value, resp = s.core.read(m.ADDR_TOL)
    s.rec(OP_ACCESS_RESET, 17, 6 << 48 | m.ADDR_TOL << 40 | resp << 32 | value)
    s.core.reset_core()
    s.write(m.ADDR_IRQ_ENABLE, 1)

    # a clean reload and solve after all that
    s.step('reload')
    s.configure(config)
    s.ctrl(run=1, warm=1)
    _, result = s.send(everything)
    assert result is not None and not result.warm_run
    finish_solve(s, result.iterations)
    s.irq(1, IRQ_WAIT)
    s.rec(OP_FIGURES, 0)
    return s


def reset_axil():
    """axil_rst_n alone during register accesses, a solve and a raised interrupt."""
    s = Script('reset_axil', 20)
    servo = Servo(20)
    config = plant.default_config()
    config.iter_limit = 2
    s.step('config')
    s.configure(config)
    image, reference, x = load_problem(s, servo, step=4)

    s.step('write')
    old = s.core.read(m.ADDR_TOL)[0]
    s.rec(OP_AXIL_ABORT, 0, 8 << 48 | m.ADDR_TOL << 40 | 0xF << 36 | 0x00330022)
    s.read(m.ADDR_TOL, old, alternative=0x00330022)
    s.write(m.ADDR_TOL, old)
    s.rec(OP_AXIL_ABORT, 1, 8 << 48 | m.ADDR_STATUS << 40)
    s.write(m.ADDR_IRQ_ENABLE, 0)
    s.rec(OP_AXIL_ABORT, 2, 8 << 48 | m.ADDR_RHO << 40 | 0xF << 36 | 0x7777)
    s.read(m.ADDR_RHO)
    s.status()

    s.step('insolve')
    s.write(m.ADDR_IRQ_ENABLE, 1)
    _, result = s.ctrl(start=1)
    s.wait(600)
    s.rec(OP_AXIL_RESET, 0, 40)
    s.status(busy=True, mask=BUSY_MASK)
    s.wait_output()
    s.irq(1, IRQ_WAIT)
    s.status()
    s.read(m.ADDR_RESIDUALS)

    s.step('irq')
    s.rec(OP_AXIL_RESET, 0, 12)
    s.read(m.ADDR_IRQ_ENABLE)
    s.irq(1, IRQ_WAIT)
    s.write(m.ADDR_STATUS, STATUS_DONE)
    s.irq(0, IRQ_WAIT)

    s.step('output')
    s.out_mode(1, 160)
    _, result = s.ctrl(start=1, warm=1)
    s.rec(OP_WAIT_OUT, 0, 4)
    s.rec(OP_AXIL_RESET, 0, 10)
    s.write(m.ADDR_IRQ_ENABLE, 3, busy=True)
    finish_solve(s, result.iterations)
    s.irq(1, IRQ_WAIT)
    s.rec(OP_FIGURES, 0)
    return s


def reset_edge():
    """rst_n falling against the edge that ends a READY pulse, seen by a master behind the interconnect."""
    s = Script('reset_edge', 21)
    held = 0x00120034
    cut = 0x00560078

    # each access meets the reset, and TOL is back at its reset value afterwards
    for read in (True, False):
        for before in (0.5, 3.0, 4.3, 7.7, 12.0):
            s.step('%s%.1f' % ('r' if read else 'w', before))
            s.write(m.ADDR_TOL, held)
            if read:
                s.reset_edge(m.ADDR_STATUS if before == 3.0 else m.ADDR_TOL, read=True, before=before)
            else:
                s.reset_edge(m.ADDR_TOL, cut, before=before)
            s.read(m.ADDR_TOL)

    # pulses that no clk edge sees, in either clk cycle of the axil_clk cycle, which still reset every register
    for read, before, width in ((True, 4.3, 3.3), (False, 4.3, 3.3), (True, 7.7, 2.7), (False, 12.0, 2.0)):
        s.step('p%s%.1f' % ('r' if read else 'w', before))
        s.write(m.ADDR_TOL, held)
        s.write(m.ADDR_IRQ_ENABLE, 3)
        s.reset_edge(m.ADDR_TOL, 0 if read else cut, read=read, before=before, pulse=width)
        s.read(m.ADDR_TOL)
        s.read(m.ADDR_IRQ_ENABLE)
        s.irq(0)

    # accesses in flight, with rst_n in either half of the next two axil_clk cycles
    for later in (1, 2):
        for before in (12.0, 3.0):
            for read in (True, False):
                s.step('f%s%d-%.0f' % ('r' if read else 'w', later, before))
                s.write(m.ADDR_TOL, held)
                s.reset_edge(m.ADDR_TOL, 0 if read else cut, read=read, before=before, later=later)
                s.read(m.ADDR_TOL)

    # rst_n before READY could rise, so that the request waits for the end of the reset and then takes effect
    s.step('ahead')
    s.write(m.ADDR_TOL, held)
    s.reset_edge(m.ADDR_TOL, cut, before=2.0, ahead=True)
    s.read(m.ADDR_TOL)
    s.write(m.ADDR_RHO, 0x2345)
    s.reset_edge(m.ADDR_RHO, read=True, before=2.0, ahead=True)
    return s


def reset_valid():
    """axil_rst_n of two axil_clk cycles while a B or R beat waits for its READY or an access is in flight."""
    s = Script('reset_valid', 22)
    held = 0x00120034
    cut = 0x00560078
    after = 0x00340012

    # each case is followed by a read, a write and a read, first after a watch of the port, then at once
    for at_once in (False, True):
        for in_flight in (False, True):
            for read in (True, False):
                s.step('%s%s%s' % ('r' if read else 'w', 'flight' if in_flight else 'wait', '1' if at_once else ''))
                s.write(m.ADDR_TOL, held)
                if read:
                    s.valid_reset(m.ADDR_STATUS, read=True, in_flight=in_flight, at_once=at_once)
                else:
                    s.valid_reset(m.ADDR_TOL, cut, in_flight=in_flight, at_once=at_once)
                s.read(m.ADDR_TOL, alternative=cut if in_flight and not read else None)
                s.write(m.ADDR_TOL, after)
                s.read(m.ADDR_TOL)
    s.irq(0)
    return s


RUNS = [workload, cold_reference, convergence, saturation, backpressure, frame_errors, start_races, registers,
        reset_core, reset_axil, reset_edge, reset_valid]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
    parser.add_argument('--list', action='store_true', help='print the run list and stop')
    args = parser.parse_args()
    if args.list:
        for run in RUNS:
            print('+test=%s' % run.__name__)
        return 0
    os.makedirs(args.out, exist_ok=True)
    for run in RUNS:
        script = run()
        path = os.path.join(args.out, script.name + '.hex')
        with open(path, 'w') as handle:
            handle.write(script.text(GENERATOR))
        print('%-16s %6d records, %2d solves, about %7d cycles' % (script.name, len(script.records),
                                                                  len(script.results), script.estimate))
    return 0


if __name__ == '__main__':
    sys.exit(main())
