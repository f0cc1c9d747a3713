"""Bench scripts: the records that tb/mooring_qp_tb.sv reads, written alongside the reference model."""

import copy

import mooring_qp as m

OP_END = 0x00
OP_WAIT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_SEND = 0x04
OP_SEND_WAIT = 0x05
OP_IN_MODE = 0x06
OP_OUT_MODE = 0x07
OP_EXPECT = 0x08
OP_OUT_WAIT = 0x09
OP_CORE_RESET = 0x0A
OP_AXIL_RESET = 0x0B
OP_WAIT_IN = 0x0C
OP_WAIT_OUT = 0x0D
OP_IRQ = 0x0E
OP_PERF = 0x10
OP_FIGURES = 0x11
OP_HOLD_IN = 0x12
OP_HOLD_OUT = 0x13
OP_IF = 0x14
OP_RACE = 0x15
OP_RACE_CHECK = 0x16
OP_ACCESS_RESET = 0x17
OP_AXIL_ABORT = 0x18
OP_AW_ALONE = 0x1A
OP_READY_DELAY = 0x1B
OP_STEP = 0x1C
OP_RESET_EDGE = 0x1D
OP_VALID_RESET = 0x1E
OP_DATA = 0x80
OP_BEAT = 0x81
OP_WORD = 0x82
OP_HEADER = 0xF0

BEAT_LAST = 1
BEAT_STARTS = 2
BEAT_FIRST = 4

ALL = 0xFFFFFFFF
STATUS_BUSY = 1
STATUS_DONE = 2
STATUS_FRAME_ERROR = 8

# Rough cycle costs for the watchdog
ITERATION_BOUND = 1400
SOLVE_OVERHEAD = 600
AXIL_ACCESS = 12


class Script:
    """Records of one run and the model state that goes with them."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.records = []
        self.core = m.Core()
        self.pending = []
        self.estimate = 200
        self.in_gap = 0
        self.out_gap = 0
        self.results = []

    # records

    def rec(self, op, flags=0, data=0):
        self.records.append((op, flags, data & 0xFFFFFFFFFFFFFFFF))

    def step(self, name):
        text = name[:8].encode('ascii')
        self.rec(OP_STEP, 0, int.from_bytes(text.rjust(8, b'\0'), 'big'))

    def wait(self, cycles):
        self.rec(OP_WAIT, 0, cycles)
        self.estimate += cycles

    # register access

    def write(self, address, value, strobe=0xF, busy=False, expect=None, any_resp=False, starts_ok=False,
              model=True):
        """A write; its expected answer comes from the model unless expect is given."""
        resp, start = self.core.write(address, value, strobe, busy=busy) if model else (m.OKAY, None)
        if expect is not None:
            resp = expect
        flags = 1 if any_resp else 0
        result = None
        if start is not None:
            flags |= 2
            result = self.core.start_solve(start)
        elif starts_ok:
            flags |= 2
        self.rec(OP_WRITE, flags, address << 40 | strobe << 36 | resp << 32 | value)
        self.estimate += AXIL_ACCESS
        if result is not None:
            self.expect_output(result)
        return resp, result

    def write_read(self, address, value):
        """A write and a read of the same register presented together; the read must see the write."""
        resp, _ = self.core.write(address, value)
        data, _ = self.core.read(address)
        self.rec(OP_WRITE, 4, address << 40 | 0xF << 36 | resp << 32 | value)
        self.rec(OP_DATA, 0, ALL << 32 | data)
        self.estimate += AXIL_ACCESS

    def read(self, address, expected=None, mask=ALL, resp=None, alternative=None, record_only=False):
        data, model_resp = self.core.read(address)
        if expected is None:
            expected = data
        if resp is None:
            resp = model_resp
        flags = (1 if alternative is not None else 0) | (4 if record_only else 0)
        self.rec(OP_READ, flags, address << 40 | resp << 32)
        self.rec(OP_DATA, 0, mask << 32 | expected)
        if alternative is not None:
            self.rec(OP_DATA, 0, mask << 32 | alternative)
        self.estimate += AXIL_ACCESS

    def status(self, busy=False, mask=ALL):
        self.read(m.ADDR_STATUS, self.core.status(busy), mask)

    def configure(self, config):
        for address, value in m.config_writes(config):
            self.write(address, value)

    def ctrl(self, run=0, warm=0, start=0, busy=False, expect=None, any_resp=False):
        return self.write(m.ADDR_CTRL, start | run << 1 | warm << 2, busy=busy, expect=expect, any_resp=any_resp)

    def irq(self, level=None, wait=0):
        if level is None:
            level = int(self.core.irq())
        self.rec(OP_IRQ, 1 if wait else 0, wait << 16 | level)

    # streams

    def in_mode(self, gap):
        self.in_gap = gap
        self.rec(OP_IN_MODE, 0, gap)

    def out_mode(self, mode, gap=0):
        self.out_gap = gap if mode == 1 else 0
        self.rec(OP_OUT_MODE, 0, gap << 8 | mode)

    def send(self, beats, first_mark=False):
        """Queue a frame; the model parses it now, which is after every pending output by the busy rule."""
        core = self.core
        self.finish_pending()
        outcome = core.frame(beats)
        starts = outcome['good'] and core.run and core.problem_valid
        self.rec(OP_SEND, 0, len(beats))
        for index, (data, last) in enumerate(beats):
            flags = BEAT_LAST if last else 0
            if last and starts:
                flags |= BEAT_STARTS
            if index == 0 and first_mark:
                flags |= BEAT_FIRST
            self.rec(OP_BEAT, flags, data)
        self.estimate += int(len(beats) * 256 / max(1, 256 - self.in_gap)) + 20
        result = None
        if starts:
            result = core.start_solve(core.warm)
            self.expect_output(result)
        return outcome, result

    def expect_output(self, result):
        self.rec(OP_EXPECT, 0, len(result.words))
        for index, word in enumerate(result.words):
            self.rec(OP_WORD, BEAT_LAST if index == len(result.words) - 1 else 0, word)
        self.pending.append(result)
        self.results.append(result)
        self.estimate += result.iterations * ITERATION_BOUND + SOLVE_OVERHEAD + \
            int(15 * 256 / max(1, 256 - self.out_gap))

    def finish_pending(self):
        for result in self.pending:
            self.core.finish_solve(result)
        self.pending = []

    def wait_output(self):
        self.rec(OP_OUT_WAIT)
        self.finish_pending()

    def core_reset(self, hold, flush_in=False, flush_out=False, beats=(), short=False):
        """rst_n for hold cycles; beats are queued during the reset and presented before it ends.
        A short pulse falls and rises between two clk edges."""
        assert not (short and (hold or beats))
        self.rec(OP_CORE_RESET, int(flush_in) | int(flush_out) << 1 | int(short) << 2, len(beats) << 16 | hold)
        self.pending = []
        self.core.reset_core()
        for index, (data, last) in enumerate(beats):
            self.rec(OP_BEAT, BEAT_LAST if last else 0, data)
        if beats:
            outcome = self.core.frame(beats)
            assert not (outcome['good'] and self.core.run and self.core.problem_valid)
        self.estimate += hold + len(beats) + 20

    def reset_edge(self, address, value=0, read=False, before=3.0, hold=10, pulse=None, ahead=False, later=0):
        """An access by the master behind the interconnect, with rst_n falling `before` ns ahead of the axil_clk
        edge that ends the READY pulse, or of the edge `later` axil_clk cycles after it, or with ahead, of the
        first edge after the request. rst_n is held for hold clk cycles, or rises again after pulse ns.

        Inside the READY pulse the master sees the transfer taken at the edge after the fall, so it meets the
        reset and is answered SLVERR with read data 0, without effect. After the pulse the access is in flight,
        and a normal answer is also allowed where the rules give one. Ahead of the first edge READY stays low
        until the core has left reset, and the request is taken and answered afterwards."""
        assert not (ahead and later)
        flags = int(read) | int(pulse is not None) << 1 | int(ahead) << 2 | int(not ahead and not later) << 3 | \
            int(later > 0) << 4
        width = hold if pulse is None else round(pulse * 10)

        # a read carries the data of a normal answer, read before the reset when in flight and after it otherwise
        if read and later:
            value, resp = self.core.read(address)
        self.core.reset_core()
        self.pending = []
        if read and not later:
            value, resp = self.core.read(address)
        elif ahead:
            resp, _ = self.core.write(address, value)
        assert not (read or ahead) or resp == m.OKAY
        strobe = 0 if read else 0xF
        self.rec(OP_RESET_EDGE, flags, width << 56 | round(before * 10) << 48 | address << 40 | strobe << 36 |
                 later << 32 | value)
        self.estimate += 2 * width + 120

    def valid_reset(self, address, value=0, read=False, in_flight=False, at_once=False, hold=2):
        """axil_rst_n for hold axil_clk cycles, falling 1 ns after the edge that takes the access (in_flight) or
        after the edge at which the master first sees its answer waiting for BREADY or RREADY, and rising 1 ns
        after an edge. No B or R beat may follow. With at_once the next access is presented right after the
        release.

        A waiting write has taken effect. A write in flight may or may not, so the model keeps the old value and
        the caller's next read accepts either."""
        assert hold >= 2
        if not read and not in_flight:
            self.core.write(address, value)
        flags = int(read) | int(in_flight) << 1 | int(at_once) << 2
        strobe = 0 if read else 0xF
        self.rec(OP_VALID_RESET, flags, hold << 48 | address << 40 | strobe << 36 | value)
        self.estimate += 2 * hold + 60

    def send_wait(self):
        self.rec(OP_SEND_WAIT)

    # branches whose outcome depends on which of two requests came first

    def branch(self, resp, build):
        """Records of build() run only when the last response equals resp."""
        saved = self.records
        self.records = []
        build()
        body = self.records
        self.records = saved
        self.rec(OP_IF, 0, len(body) << 16 | resp)
        self.records.extend(body)

    def fork_core(self):
        return copy.deepcopy(self.core)

    # output

    def text(self, generator):
        lines = ['// Generated by %s from the reference model; do not edit.' % generator,
                 '// Bench script for +test=%s: one record a line, operation, flags, 64-bit data.' % self.name]
        watchdog = 2 * self.estimate + 20000
        records = [(OP_HEADER, 0, self.seed << 32 | watchdog)] + self.records + [(OP_END, 0, 0)]
        lines += ['%02x%02x%016x' % r for r in records]
        return '\n'.join(lines) + '\n'


def nonzero(result):
    return any(w != 0 for w in result.words)

