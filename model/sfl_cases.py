#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sfl_cases.py                                Testbench case file generator
# ----------------------------------------------------------------------------
"""Writes tests/cases/<run>.*.hex for every run of the sfl_top testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sfl_model import (ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_ISSUE, ADDR_LATE_COUNT,   # noqa: E402
                       ADDR_OWN_TAGS, ADDR_STRAY_COUNT, ADDR_TIMEOUT, ID_VALUE, KIND_CMD,
                       KIND_CRESP, KIND_LINE, KIND_PRESP, LRESP_NONE, LRESP_WRONG_GEN, MODIFIED,
                       NULL, PORTS, READ_EXCL, READ_SHARED, RETRY, SHARED, STREAM_RDATA, STREAM_SNOOP,
                       UPGRADE, Unit, self_test, port_ctrl, port_status)

GENERATOR = "model/sfl_cases.py"

OWN_BASE  = 0x00
OWN_LIMIT = 0x3F
HOPS      = 2

# These sit on edges set by the RTL's fixed latencies in fabric mode, so
# they must be found again after a change of pipeline depth. The local
# command at FULL_QUEUE_OFFSET is offered while the allocation queue is
# full. TIMEOUT_EDGE_DELAY is the longest answer delay that does not time
# out with TIMEOUT 100, and JOIN_EDGE_DELAY the longest local-response delay
# that still meets its passing response. A line at RESET_LINE_OFFSET
# starts as the port's reset synchronizer lets go of link_rst_n0, so that
# its first beats are ignored and the rest are staged. Its outcome rests on
# that delay, so it is tolerated either way.
FULL_QUEUE_OFFSET  = 46
RESET_LINE_OFFSET  = 5
TIMEOUT_EDGE_DELAY = 91
JOIN_EDGE_DELAY    = 28

# Seeded line-buffer loads run LOAD_LEAD cycles into steady state before
# their figure window opens. A tag comes back no earlier than
# TAG_REUSE_MARGIN cycles after its line has arrived, which leaves the line
# ample time to leave the unit.
LOAD_SEEDS       = range(1, 13)
LOAD_LEAD        = 480
LOAD_WINDOW      = 4000
TAG_REUSE_MARGIN = 120

# A snoop with nothing ahead of it is offered four cycles after its command
# is in the PHY input register (specification, section 2.8). The bench
# counts from the cycle in which it drives the command, one earlier.
SNOOP_LATENCY = 5

# PORT_STATUS fields
IDLE, ERROR, LINK_MODE, SWITCHING, IN_RESET = 1, 2, 4, 8, 16


# ============================================================================
# Common sequences
# ============================================================================

class Tags:
    """Round-robin tag allocator, so that a tag is reused as late as possible."""

    def __init__(self, first, last):
        self.first, self.last, self.next = first, last, first

    def take(self):
        tag = self.next
        self.next = self.first if self.next == self.last else self.next + 1
        return tag


def ctrl(enable=1, mode=0, flushed=0, hops=HOPS, clear=0):
    return enable | mode << 1 | flushed << 2 | hops << 4 | clear << 8


def release_resets(unit):
    unit.step("WAIT", arg=8)
    unit.step("APB_RESET", data=1)
    unit.step("FABRIC_RESET", data=1)
    for port in range(PORTS):
        unit.step("LINK_RESET", port=port, data=1)
    unit.step("WAIT", arg=24)
    unit.step("PHASE_ARM")


def configure(unit, mode=0, ports=range(PORTS), gap=2, burst=4, timeout=1024):
    unit.apb_write(ADDR_OWN_TAGS, OWN_BASE | OWN_LIMIT << 8)
    unit.apb_write(ADDR_ISSUE, gap | burst << 8)
    unit.apb_write(ADDR_TIMEOUT, timeout)
    unit.apb_write(ADDR_IRQ_ENABLE, 0x1FFF)
    for port in ports:
        if mode:
            switch_mode(unit, port, 1, enable=False)
        unit.apb_write(port_ctrl(port), ctrl(mode=mode))
    for port in ports:
        unit.apb_poll(port_status(port), mode * LINK_MODE, LINK_MODE | SWITCHING | IN_RESET | ERROR)
    unit.step("TRAFFIC", port=0xFF, data=1)


def bring_up(unit, **options):
    release_resets(unit)
    configure(unit, **options)


def switch_mode(unit, port, mode, enable=True):
    """Documented sequence: clear ENABLE, wait IDLE, write MODE, wait, set ENABLE."""
    unit.apb_write(port_ctrl(port), ctrl(enable=0, mode=1 - mode))
    unit.apb_poll(port_status(port), IDLE, IDLE)
    unit.apb_write(port_ctrl(port), ctrl(enable=0, mode=mode))
    unit.port_reset(port)
    unit.apb_poll(port_status(port), mode * LINK_MODE, LINK_MODE | SWITCHING | IN_RESET)
    unit.step("PARTNER_MODE", port=port, data=mode)
    unit.port_reset(port, False)
    if enable:
        unit.apb_write(port_ctrl(port), ctrl(mode=mode))


def disable_flushed(unit, port, mode=0):
    """Disable, then set FLUSHED in a later write, because the disable clears it."""
    unit.apb_write(port_ctrl(port), ctrl(enable=0, mode=mode))
    unit.apb_write(port_ctrl(port), ctrl(enable=0, mode=mode, flushed=1))


def finish(unit, limit=4000):
    unit.step("DRAIN", arg=limit // 16)


def check_counters(unit, stray=None, late=0, irq=0):
    """STRAY_COUNT and bit 9 as the model counts them, unless stray is given."""
    if stray is None:
        stray = unit.stray_count
    unit.apb_read(ADDR_STRAY_COUNT, stray, 0xFFFF)
    unit.apb_read(ADDR_LATE_COUNT, late, 0xFFFF)
    unit.apb_read(ADDR_IRQ_STATUS, irq | unit.stray_interrupt << 9, 0x1FFF)


# ============================================================================
# Traffic builders
# ============================================================================

class Traffic:
    def __init__(self, unit, seed):
        self.unit = unit
        self.random = random.Random(seed)
        self.own_tags = Tags(OWN_BASE, OWN_LIMIT)
        self.remote_tags = Tags(OWN_LIMIT + 1, 0xFF)

    def address(self):
        return self.random.getrandbits(36)

    def snoop_code(self):
        return self.random.choice([NULL, NULL, SHARED, SHARED, SHARED, RETRY])

    def own_read(self, offset, line_port=None, **options):
        """Own read; the line comes back on line_port, whose answer is MODIFIED."""
        presp = [self.random.choice([NULL, SHARED]) for _ in range(PORTS)]
        line_id = 0
        if line_port is None:
            line_port = 15
        else:
            presp[line_port] = MODIFIED
            line_id = self.unit.new_line()
        if self.random.random() < 0.1:
            presp[self.random.randrange(PORTS)] = RETRY
        op = self.random.choice([READ_SHARED, READ_EXCL])
        return self.unit.own_command(offset, self.own_tags.take(), op, self.address(), presp,
                                     lresp=self.random.choice([NULL, SHARED]), line_port=line_port,
                                     line_id=line_id, **options)

    def own_plain(self, offset, **options):
        presp = [self.random.choice([NULL, SHARED, SHARED]) for _ in range(PORTS)]
        return self.unit.own_command(offset, self.own_tags.take(), UPGRADE, self.address(), presp,
                                     lresp=NULL, **options)

    def remote(self, offset, port, hop=HOPS, line=None, line_port=None, presp_gap=24, cresp_gap=60,
               lresp=None, lresp_delay=2, tag=None, op=None, line_order=0, line_gap=16, **options):
        """Remote command with its passing partial response, combined response and line.

        line is None (no line), "local" (the ring-stop supplies it) or "pass" (it
        arrives on line_port and leaves on the arrival port). line_order picks
        the beat order of either kind.
        """
        unit = self.unit
        tag = self.remote_tags.take() if tag is None else tag
        seq = self.random.randrange(4)
        chosen = self.random.choice([READ_SHARED, READ_EXCL])
        op = chosen if op is None else op
        wline = 0
        wline_order = 0
        if lresp is None:
            lresp = MODIFIED if line == "local" else self.random.choice([NULL, SHARED])
        if line == "local":
            wline = unit.new_line()
            wline_order = line_order
        command = unit.remote_item(offset, port, KIND_CMD, tag, seq=seq, code=op, hop=hop,
                                   addr=self.address(), line_id=wline, lresp=lresp,
                                   lresp_delay=lresp_delay, order=wline_order, **options)
        if line == "pass":
            unit.remote_item(offset + line_gap, line_port, KIND_LINE, tag, line_id=unit.new_line(),
                             order=line_order)
        if presp_gap is not None:
            unit.remote_item(offset + presp_gap, port, KIND_PRESP, tag, seq=seq, code=self.snoop_code())
        if cresp_gap is not None:
            unit.remote_item(offset + cresp_gap, port, KIND_CRESP, tag, seq=seq,
                             code=self.random.choice([NULL, SHARED, MODIFIED]), hop=1)
        return command

    def remote_shared(self, offset, port, tag, op, presp_gap, cresp_gap):
        """Remote command at the end of its chain, answered SHARED by every socket."""
        unit = self.unit
        seq = self.random.randrange(4)
        unit.remote_item(offset, port, KIND_CMD, tag, seq=seq, code=op, hop=0, addr=self.address(), lresp=SHARED)
        unit.remote_item(offset + presp_gap, port, KIND_PRESP, tag, seq=seq, code=SHARED)
        unit.remote_item(offset + cresp_gap, port, KIND_CRESP, tag, seq=seq, code=SHARED, hop=0)


# ============================================================================
# Port partition phases
# ============================================================================

def staging_fast_lclk(unit, traffic):
    """Lines back to back into port 0 on an lclk of 1.15 ns.

    Every few beats one misses its bank and waits for it to come round, so
    both staging slots stay busy. The older line must keep first claim on
    the owned bank, or the line after next finds no slot.
    """
    unit.step("LCLK_PERIOD", port=0, data=1150)
    unit.next_phase()
    for k in range(24):
        traffic.remote(4 + 4 * k, 1 + k % 6, line="pass", line_port=0)
    finish(unit)
    unit.step("LCLK_PERIOD", port=0, data=0)
    check_counters(unit)


def slot_queue_overflow(unit, traffic):
    """Forwarded combined responses in every cycle from port 0 onto port 1 in link mode.

    Port 1 sends 0.78 flits per fclk cycle, so its combined-response slot
    queue fills, and the overflow must put the port in the error state.
    """
    switch_mode(unit, 1, 1)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    unit.next_phase()
    unit.step("TOLERATE", data=1)
    for k in range(32):
        unit.remote_item(4 + k, 0, KIND_CRESP, traffic.remote_tags.take(), seq=k % 4, code=k % 3, hop=1)
    unit.step("WAIT", arg=120)
    unit.port_error(1)
    unit.apb_read(port_status(1), ERROR | LINK_MODE, ERROR | LINK_MODE)
    unit.apb_read(ADDR_IRQ_STATUS, 1 << 1, 0x1FFF)
    unit.step("FORGET")
    unit.step("TOLERATE", data=0)

    # clear, then back to fabric mode
    unit.apb_write(port_ctrl(1), ctrl(mode=1, clear=1))
    unit.apb_poll(port_status(1), LINK_MODE, ERROR | LINK_MODE)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    switch_mode(unit, 1, 0)
    check_counters(unit)


def link_crc_error(unit, traffic, port, period):
    """A failing flit into a port in link mode, between good ones, on an lclk of period ps.

    The receive CRC result crosses with its flit through the elastic buffer.
    The failing flit carries a remote command, a partial response and a
    combined response, so any slot of it that got through would show up at
    the ring-stop or on the next port. Slots that follow it are ignored and
    an own-tag command among them is no stray, but line beats still land.
    """
    source = (port + 3) % PORTS
    before = (port - 1) % PORTS
    unit.step("LCLK_PERIOD", port=port, data=period)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)

    # good flits, then the failing one, then good flits while in error
    unit.next_phase()
    traffic.remote(4, port)
    traffic.own_plain(6, silent=1 << port)
    traffic.remote(8, source, line="pass", line_port=port)
    traffic.remote(74, source, line="pass", line_port=port)
    unit.remote_item(80, port, KIND_CMD, traffic.remote_tags.take(), seq=1, code=READ_EXCL, hop=HOPS,
                     addr=traffic.address(), corrupt=True)
    unit.remote_item(80, port, KIND_PRESP, traffic.remote_tags.take(), seq=1, code=SHARED, corrupt=True)
    unit.remote_item(80, port, KIND_CRESP, traffic.remote_tags.take(), seq=1, code=MODIFIED, hop=1,
                     corrupt=True)
    unit.remote_item(84, port, KIND_CMD, OWN_LIMIT, seq=2, code=READ_SHARED, hop=HOPS,
                     addr=traffic.address(), lost=True)
    unit.remote_item(88, port, KIND_CMD, traffic.remote_tags.take(), seq=2, code=READ_SHARED, hop=HOPS,
                     addr=traffic.address(), lost=True)
    unit.remote_item(88, port, KIND_CRESP, traffic.remote_tags.take(), seq=2, code=SHARED, hop=1, lost=True)

    # The error must come from the failing flit, well before the silent
    # port's answer to the own command times out.
    unit.step("WAIT", arg=200)
    unit.port_error(port)
    unit.apb_read(port_status(port), ERROR | LINK_MODE, ERROR | LINK_MODE | SWITCHING | IN_RESET)
    finish(unit)
    check_counters(unit, irq=1 << port)
    unit.step("IRQ", arg=10, data=1)

    # in error: nothing sent on the port or taken from its slots
    unit.next_phase()
    traffic.own_plain(4)
    traffic.remote(6, before)
    traffic.remote(8, port)
    traffic.remote(10, source, line="pass", line_port=port)
    finish(unit)
    unit.apb_read(port_status(port), ERROR | LINK_MODE, ERROR | LINK_MODE)

    # ERR_CLEAR, then traffic both ways through the port
    unit.apb_write(port_ctrl(port), ctrl(mode=1, clear=1))
    unit.apb_poll(port_status(port), LINK_MODE, ERROR | LINK_MODE)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    unit.step("IRQ", arg=10, data=0)
    unit.next_phase()
    traffic.own_read(4, line_port=port)
    traffic.remote(6, port, line="pass", line_port=source)
    traffic.remote(8, before)
    finish(unit)
    unit.step("LCLK_PERIOD", port=port, data=0)
    check_counters(unit)


def reset_open_line(unit, traffic):
    """A line left open by a lost last beat is closed by a link reset of its port.

    The line is the second of two back to back into port 0, so it stands in
    the second staging slot. The first line after the reset carries the
    same tag and must start afresh.
    """
    unit.next_phase()
    tags = [traffic.remote_tags.take() for _ in range(2)]
    for tag, lost in zip(tags, (-1, 7)):
        unit.remote_item(4, 3, KIND_CMD, tag, seq=1, code=READ_SHARED, hop=0, addr=traffic.address(),
                         lresp=NULL)
        unit.remote_item(20, 0, KIND_LINE, tag, line_id=unit.new_line(), corrupt_beat=lost)
        unit.remote_item(30, 3, KIND_PRESP, tag, seq=1, code=NULL)
    unit.step("WAIT", arg=200)
    unit.port_error(0)
    unit.apb_read(port_status(0), ERROR, ERROR)

    unit.step("LINK_RESET", port=0, data=0)
    unit.port_reset(0)
    unit.step("WAIT", arg=40)
    unit.step("LINK_RESET", port=0, data=1)
    unit.port_reset(0, False)
    unit.apb_write(port_ctrl(0), ctrl(clear=1))
    unit.apb_poll(port_status(0), 0, ERROR | IN_RESET)

    unit.next_phase()
    traffic.remote(4, 3, tag=tags[1], line="pass", line_port=0)
    finish(unit)


def idle_after_link_reset(unit, traffic):
    """A link reset of each drained, disabled port, which must then read IDLE.

    Every port has carried lines before, so its staging-line records hold
    real tags. The reset abandons them, and the port must read IDLE as soon
    as it leaves reset, with no line through it in between.
    """
    unit.next_phase()
    for port in range(PORTS):
        unit.apb_write(port_ctrl(port), ctrl(enable=0))
        unit.apb_poll(port_status(port), IDLE, IDLE)
        unit.step("LINK_RESET", port=port, data=0)
        unit.port_reset(port)
        unit.step("WAIT", arg=40)
        unit.step("LINK_RESET", port=port, data=1)
        unit.port_reset(port, False)
        unit.apb_poll(port_status(port), 0, IN_RESET)
        unit.apb_read(port_status(port), IDLE, 0xFF1F)
        unit.apb_write(port_ctrl(port), ctrl())

    # a line into and out of every port
    unit.next_phase()
    for port in range(PORTS):
        traffic.remote(4 + 2 * port, port, line="pass", line_port=(port + 3) % PORTS)
    finish(unit)


def link_reset_pulse(unit, traffic):
    """A link reset pulse on port 0 in link mode that only its pclk synchronizers catch.

    The pulse of 300 ps falls between two fclk edges. Both sides of the
    port must still take the reset, which clears FLUSHED.
    """
    switch_mode(unit, 0, 1)
    unit.apb_write(port_ctrl(0), ctrl(mode=1, flushed=1))
    unit.step("WAIT", arg=100)
    unit.step("LINK_RESET", port=0, arg=300, data=0)
    unit.port_reset(0)
    unit.port_reset(0, False)
    unit.step("WAIT", arg=100)
    unit.apb_read(port_ctrl(0), ctrl(mode=1), 0x1F7)
    unit.apb_read(port_status(0), LINK_MODE, LINK_MODE | SWITCHING | IN_RESET | ERROR)

    # traffic through the port after it
    unit.next_phase()
    traffic.remote(4, 0, line="pass", line_port=1)
    traffic.own_read(6, line_port=0)
    finish(unit)
    switch_mode(unit, 0, 0)


def switch_lclk_stops_again(unit):
    """A switch of port 0 to link mode whose lclk runs just long enough to end the hold.

    lclk0 restarts and stops again 16 fclk cycles later, after the eighth
    edge has ended the hold and before the switch can complete. The switch
    then waits for lclk, and the port reads SWITCHING and in reset until
    lclk runs. Stops from 10 to 23 cycles after the restart fall in that
    window.
    """
    disable_flushed(unit, 0)
    unit.apb_poll(port_status(0), IDLE, IDLE)
    unit.step("LCLK", port=0, data=0)
    unit.step("WAIT", arg=40)
    unit.apb_write(port_ctrl(0), ctrl(enable=0, mode=1))
    unit.port_reset(0)
    unit.step("WAIT", arg=200)
    unit.apb_read(port_status(0), SWITCHING | IN_RESET, LINK_MODE | SWITCHING | IN_RESET)

    unit.step("LCLK", port=0, data=1)
    unit.step("WAIT", arg=16)
    unit.step("LCLK", port=0, data=0)
    unit.step("WAIT", arg=200)
    unit.apb_read(port_status(0), SWITCHING | IN_RESET, LINK_MODE | SWITCHING | IN_RESET)

    # lclk back, switch completes, then back to fabric mode
    unit.step("LCLK", port=0, data=1)
    unit.apb_poll(port_status(0), LINK_MODE, LINK_MODE | SWITCHING | IN_RESET)
    unit.step("PARTNER_MODE", port=0, data=1)
    unit.apb_write(port_ctrl(0), ctrl(enable=0, mode=0))
    unit.apb_poll(port_status(0), 0, LINK_MODE | SWITCHING | IN_RESET)
    unit.step("PARTNER_MODE", port=0, data=0)
    unit.port_reset(0, False)
    unit.apb_write(port_ctrl(0), ctrl())


def idle_fast_lclk(unit, traffic):
    """IDLE of port 4 in link mode with lclk4 at 1.25 ns, once its lines have drained.

    Four lclk edges fall in every five fclk cycles and apb_clk spans exactly
    eight lclk periods, so every poll samples the port at the same phase.
    The far end keeps sending valid flits with empty slots, as in every
    other IDLE wait of the bench, and IDLE must read 1 within 1,600 fclk
    cycles (27 polls).
    """
    unit.step("LCLK_PERIOD", port=4, data=1250)
    switch_mode(unit, 4, 1)
    unit.next_phase()
    for k in range(4):
        traffic.own_read(10 + 12 * k, line_port=4)
        traffic.remote(12 + 12 * k, 4, line="pass", line_port=6)
        traffic.remote(14 + 12 * k, 3, line="pass", line_port=4)
    finish(unit)

    disable_flushed(unit, 4, mode=1)
    unit.step("IDLE_DRAINED", port=4, arg=100)

    # back to fabric mode, then traffic through the port
    unit.apb_write(port_ctrl(4), ctrl(enable=0, mode=0))
    unit.port_reset(4)
    unit.apb_poll(port_status(4), 0, LINK_MODE | SWITCHING | IN_RESET)
    unit.step("PARTNER_MODE", port=4, data=0)
    unit.port_reset(4, False)
    unit.apb_write(port_ctrl(4), ctrl())
    unit.step("LCLK_PERIOD", port=4, data=0)
    unit.next_phase()
    traffic.own_read(4, line_port=4)
    traffic.remote(6, 4, line="pass", line_port=6)
    finish(unit)


# ============================================================================
# Line buffer, snoop queue, issue limiter and APB phases
# ============================================================================

def staging_open_line(unit, traffic, lead):
    """Pairs of lines into port 0 that wait in staging together, after lines left open.

    The lines ahead of the pairs arrive back to back, and those that lose a
    beat to a failing flit stay open in staging (lead "second", "first" or
    "both"). With lead "reset" the far end starts a line as link_rst_n0 is
    released, so its first beats are ignored. Each pair is a line with an
    idle cycle after each beat and a line right behind its last beat, and
    every whole line must reach the port of its command.
    """
    leading = dict(second=[(1, -1), (2, 3)], first=[(3, 5), (4, -1)], both=[(5, 2), (6, 6)],
                   reset=[(7, -1)])[lead]
    unit.next_phase()
    tags = []
    for k in range(len(leading) + 6):
        tag = traffic.remote_tags.take()
        port = (3, 5)[k % 2]
        unit.remote_item(4 + k, port, KIND_CMD, tag, seq=1, code=READ_SHARED, hop=0, addr=traffic.address(),
                         lresp=NULL)
        unit.remote_item(30 + k, port, KIND_PRESP, tag, seq=1, code=NULL)
        tags.append(tag)

    if lead == "reset":
        unit.step("WAIT", arg=80)
        unit.step("LINK_RESET", port=0, data=0)
        unit.port_reset(0)
        unit.step("WAIT", arg=20)
        unit.next_phase()
        unit.step("TOLERATE", data=1)
        unit.remote_item(RESET_LINE_OFFSET, 0, KIND_LINE, tags[0], line_id=unit.new_line(), order=leading[0][0],
                         lost=True)
        unit.step("LINK_RESET", port=0, data=1)
        unit.port_reset(0, False)
        unit.apb_poll(port_status(0), 0, IN_RESET)
        unit.step("WAIT", arg=100)
        unit.step("FORGET")
        unit.step("TOLERATE", data=0)
    else:
        for tag, (order, lost) in zip(tags, leading):
            unit.remote_item(60, 0, KIND_LINE, tag, line_id=unit.new_line(), order=order, corrupt_beat=lost)
        unit.step("WAIT", arg=200)
        unit.port_error(0)
        unit.apb_read(port_status(0), ERROR, ERROR)
        unit.apb_write(port_ctrl(0), ctrl(clear=1))
        unit.apb_poll(port_status(0), 0, ERROR)

    unit.next_phase()
    for k, start in enumerate((4, 44, 84)):
        first, second = tags[len(leading) + 2 * k:len(leading) + 2 * k + 2]
        unit.remote_item(start, 0, KIND_LINE, first, line_id=unit.new_line(), order=k + 1, spaced=True)
        unit.remote_item(start, 0, KIND_LINE, second, line_id=unit.new_line(), order=k + 4)
    finish(unit)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)


def upgrade_opens_no_line(unit, traffic):
    """A remote UPGRADE opens no line, so a line for its tag is dropped at its lookup.

    The line follows the UPGRADE alone, then a READ_SHARED on the tag that
    port 3 ignores while link_rst_n3 is asserted, then one that fails CRC
    on port 2.
    """
    unit.next_phase()
    tag = traffic.remote_tags.take()
    traffic.remote(4, 2, tag=tag, op=UPGRADE, hop=0, presp_gap=30, cresp_gap=40)
    finish(unit)
    unit.next_phase()
    unit.remote_item(4, 5, KIND_LINE, tag, line_id=unit.new_line())
    finish(unit)

    unit.next_phase()
    tag = traffic.remote_tags.take()
    traffic.remote(4, 2, tag=tag, op=UPGRADE, hop=0, presp_gap=30, cresp_gap=40)
    finish(unit)
    unit.step("LINK_RESET", port=3, data=0)
    unit.port_reset(3)
    unit.step("WAIT", arg=20)
    unit.next_phase()
    unit.remote_item(4, 3, KIND_CMD, tag, seq=1, code=READ_SHARED, hop=0, addr=traffic.address(), lresp=NULL)
    unit.step("WAIT", arg=40)
    unit.step("LINK_RESET", port=3, data=1)
    unit.port_reset(3, False)
    unit.apb_poll(port_status(3), 0, IN_RESET)
    unit.next_phase()
    unit.remote_item(4, 5, KIND_LINE, tag, line_id=unit.new_line())
    finish(unit)

    unit.next_phase()
    tag = traffic.remote_tags.take()
    traffic.remote(4, 2, tag=tag, op=UPGRADE, hop=0, presp_gap=30, cresp_gap=40)
    finish(unit)
    unit.next_phase()
    unit.remote_item(4, 2, KIND_CMD, tag, seq=2, code=READ_SHARED, hop=0, addr=traffic.address(),
                     corrupt=True)
    unit.remote_item(20, 6, KIND_LINE, tag, line_id=unit.new_line())
    unit.step("WAIT", arg=200)
    unit.port_error(2)
    unit.apb_read(port_status(2), ERROR, ERROR)
    unit.apb_write(port_ctrl(2), ctrl(clear=1))
    unit.apb_poll(port_status(2), 0, ERROR)
    finish(unit)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)


def ring_line_order(unit, traffic):
    """Lines that the ring-stop supplies in beat orders other than 0 to 7.

    Each of the seven shuffled orders comes alone, and then eight lines
    come back to back, each with its own order.
    """
    unit.next_phase()
    for k in range(7):
        traffic.remote(4 + 40 * k, k, hop=0, line="local", line_order=1 + k, presp_gap=30, cresp_gap=None)
    finish(unit)
    unit.next_phase()
    for k in range(PORTS):
        traffic.remote(4 + 2 * k, k, hop=0, line="local", line_order=k, presp_gap=40, cresp_gap=None)
    finish(unit)


def ring_writer_rate(unit, traffic):
    """Ring-stop lines in shuffled beat orders, with no line arriving on a port.

    Six lines come spaced apart, then one every 8 cycles on the ports in
    turn for 320 lines, each in an order drawn from the seven other than
    0 to 7. No owner writes a bank, so every offered beat must be taken in
    its cycle.
    """
    for count, spacing in ((6, 40), (320, 8)):
        unit.step("WDATA_CHECK", data=1)
        unit.next_phase()
        for k in range(count):
            traffic.remote(4 + spacing * k, k % PORTS, hop=0, op=READ_SHARED, line="local",
                           line_order=traffic.random.randrange(1, PORTS), presp_gap=30, cresp_gap=None)
        finish(unit, 8000)
        unit.step("WDATA_CHECK", data=0)


def port_to_port_load(unit, traffic):
    """Half a command a cycle, every line arriving on one port and leaving on another.

    In every 16 cycles eight remote reads in the even cycles, on ports
    three apart in turn, each with its responses and a line that arrives
    whole on another port drawn at random. A tag comes back after 384
    cycles, long after its line has left. No line may be lost to a full
    line lookup queue, which would set IRQ_STATUS bit 8.
    """
    unit.apb_write(ADDR_IRQ_STATUS, 1 << 8)
    unit.next_phase()
    period = 16
    lead = 16
    number = 0
    for k in range(270):
        start = lead + k * period
        for j in range(8):
            port = 3 * number % PORTS
            number += 1
            line_port = (port + traffic.random.randrange(1, PORTS)) % PORTS
            traffic.remote(start + 2 * j, port, op=READ_SHARED, line="pass", line_port=line_port)
    unit.step("WAIT", arg=lead + 16 * period)
    unit.step("WINDOW", data=1)
    unit.step("WAIT", arg=4000)
    unit.step("WINDOW", arg=4, data=0)
    unit.apb_read(ADDR_IRQ_STATUS, 0, 1 << 8)
    finish(unit)


def lookup_burst(unit, traffic):
    """Lines finishing on every port at once while remote reads allocate every other cycle.

    Remote read k (k = 0 to 95) takes tag 80 to DF in turn and is in the
    PHY input register of port 3k mod 8 in cycle 2k. Its partial and
    combined responses come 16 and 26 cycles after it. Line k arrives whole
    on port k mod 8 from cycle 60, behind the port's line before it and no
    earlier than 30 cycles after its command. Every line must leave with
    its data, and IRQ_STATUS bit 8 must stay clear.
    """
    unit.apb_write(ADDR_IRQ_STATUS, 1 << 8)
    unit.next_phase()
    lead = 4
    for k in range(96):
        traffic.remote_shared(lead + 2 * k, 3 * k % PORTS, 0x80 + k, READ_SHARED, 16, 26)
        unit.remote_item(lead + max(60, 2 * k + 30), k % PORTS, KIND_LINE, 0x80 + k, line_id=unit.new_line())
    unit.step("WAIT", arg=400)
    unit.apb_read(ADDR_IRQ_STATUS, 0, 1 << 8)
    finish(unit)


def lines_after_lookup(unit, traffic):
    """A second line for any remote tag finds the tag closed and is dropped.

    Each of the 192 remote tags in turn takes a READ_SHARED whose line
    arrives whole on another port and leaves on the command's port. Then a
    line that no command opened arrives for each tag, eight at a time on
    the eight ports, and every one of them must be dropped at its lookup.
    Every entry of the open-line and arrival-port tables is thus written,
    read and closed.
    """
    tags = list(range(OWN_LIMIT + 1, 0x100))
    unit.next_phase()
    for k, tag in enumerate(tags):
        port = k % PORTS
        traffic.remote(4 + 4 * k, port, tag=tag, hop=0, op=READ_SHARED, line="pass",
                       line_port=(port + 1 + k % (PORTS - 1)) % PORTS, presp_gap=30, cresp_gap=40)
    finish(unit)
    unit.next_phase()
    for k, tag in enumerate(tags):
        unit.remote_item(4 + 8 * (k // PORTS), k % PORTS, KIND_LINE, tag, line_id=unit.new_line())
    finish(unit)


def snoop_drain(unit, traffic):
    """Snoops held back by ring_snp_ready leave one a cycle once it rises."""
    for count in (4, 6):
        unit.step("SNOOP_HOLD", data=1)
        unit.step("SNOOP_CHECK", arg=SNOOP_LATENCY)
        unit.next_phase()
        for port in range(count):
            traffic.remote(4 + 2 * port, port, hop=0, presp_gap=160, cresp_gap=None)
        unit.step("WAIT", arg=50)
        unit.step("STREAM", port=STREAM_SNOOP, arg=count)
        unit.step("SNOOP_HOLD", data=0)
        finish(unit)
        unit.step("SNOOP_CHECK")


def snoop_stall(unit, traffic, variants):
    """Snoops that wait through a ring_snp_ready stall, and snoops allocated as it ends.

    ring_snp_ready rises in cycle 30. In each variant some commands, on
    ports 0 upwards two cycles apart, wait through the stall, and the late
    ones are in their PHY input registers in the cycles listed, each with
    its port. Every address is new to the run, so that a snoop read from
    the entry being allocated shows in the snoop check. All of the snoops
    must leave one a cycle from the rise. Commands later than one cycle
    after the rise are left out of the stream count, because the backlog
    may be gone before they arrive, and the snoop check covers them.
    """
    rise = 30
    seen = {item.addr for item in unit.remote if item.kind == KIND_CMD}
    for waiting, late in variants:
        unit.step("SNOOP_HOLD", data=1)
        unit.step("SNOOP_CHECK", arg=SNOOP_LATENCY)
        unit.next_phase()
        commands = [(2 + 2 * k, k) for k in range(waiting)] + [(cycle - 1, port) for cycle, port in late]
        for offset, port in commands:
            command = traffic.remote(offset, port, hop=0, op=READ_SHARED, presp_gap=160, cresp_gap=None)
            assert command.addr not in seen
            seen.add(command.addr)
        unit.step("WAIT", arg=rise)
        streamed = waiting + sum(1 for cycle, port in late if cycle <= rise + 1)
        unit.step("STREAM", port=STREAM_SNOOP, arg=streamed)
        unit.step("SNOOP_HOLD", data=0)
        finish(unit)
        unit.step("SNOOP_CHECK")


def snoop_backlog(unit, traffic):
    """A backlog of snoops after a ring_snp_ready stall while remote commands keep allocating.

    Remote UPGRADE k (k = 0 to 189), each with a tag of its own, is in the
    PHY input register of port 3k mod 8 in cycle 2k. Its partial and
    combined responses come 60 and 70 cycles after it. ring_snp_ready is
    low in cycles 40 to 55.
    The waiting snoops must leave one a cycle from the rise, and every
    later snoop four cycles after its command.
    """
    unit.step("SNOOP_CHECK", arg=SNOOP_LATENCY)
    unit.next_phase()
    lead = 4
    for k in range(190):
        traffic.remote_shared(lead - 1 + 2 * k, 3 * k % PORTS, traffic.remote_tags.take(), UPGRADE, 60, 70)
    unit.step("WAIT", arg=lead + 40)
    unit.step("SNOOP_HOLD", data=1)
    unit.step("WAIT", arg=16)
    unit.step("SNOOP_HOLD", data=0)
    finish(unit)
    unit.step("SNOOP_CHECK")


def snoop_stall_allocation_run(unit, traffic):
    """Nine snoops that wait through a stall, read while seven remote commands come back to back.

    ring_snp_ready rises in cycle 30. The seven allocations from cycle 28
    fall in the cycles of the waiting snoops' reads, so those reads come
    from the PCT's high half or its copy queue. Eight more commands, one
    every other cycle, keep snoops waiting while the copy queue empties.
    All of the snoops must leave one a cycle from the rise, in allocation
    order, each with the address and op of its own command.
    """
    rise = 30
    seen = {item.addr for item in unit.remote if item.kind == KIND_CMD}
    unit.step("SNOOP_HOLD", data=1)
    unit.step("SNOOP_CHECK", arg=SNOOP_LATENCY, data=1)
    unit.next_phase()
    commands = ([(2 + 2 * k, k % PORTS) for k in range(9)] + [(27 + k, (1 + k) % PORTS) for k in range(7)]
                + [(35 + 2 * k, (4 + k) % PORTS) for k in range(8)])
    for offset, port in commands:
        command = traffic.remote(offset, port, hop=0, op=READ_SHARED, presp_gap=160, cresp_gap=None)
        assert command.addr not in seen
        seen.add(command.addr)
    unit.step("WAIT", arg=rise)
    unit.step("STREAM", port=STREAM_SNOOP, arg=sum(1 for offset, port in commands if offset <= rise))
    unit.step("SNOOP_HOLD", data=0)
    finish(unit)
    unit.step("SNOOP_CHECK")


def snoop_backlog_runs(unit, traffic):
    """A snoop backlog after a ring_snp_ready stall, kept up by remote commands in runs of three.

    Remote UPGRADE k (k = 0 to 93) takes tag 40 + k and is in the PHY input
    register of port 3k mod 8. Commands 0 to 26 come every other cycle from
    cycle 0, commands 27 to 43 in runs of three cycles, each run followed
    by an idle cycle, from cycle 55, and commands 44 to 93 every other cycle
    from cycle 88. Their partial and combined responses, both SHARED, come
    60 and 70 cycles after them. ring_snp_ready is low from cycle 40 for 18
    cycles, and in a second pass for 20. The snoops that wait through the
    stall and those that join the backlog behind them must leave one a
    cycle from the rise, in allocation order, and none may be dropped.
    """
    lead = 4
    stall_start = 40
    cycles = list(range(0, 54, 2)) + [55 + 4 * (k // 3) + k % 3 for k in range(17)] + list(range(88, 188, 2))
    for first in range(len(cycles)):
        for last in range(first, len(cycles)):
            assert last - first + 1 <= 6 + (cycles[last] - cycles[first] + 1) / 2

    for stall in (18, 20):
        # snoops that must leave back to back from the rise
        rise = stall_start + stall
        backlog = 0
        for cycle in cycles:
            if stall_start <= cycle + 4 <= rise + backlog:
                backlog += 1
        unit.step("SNOOP_CHECK", arg=SNOOP_LATENCY, data=1)
        unit.next_phase()
        for k, cycle in enumerate(cycles):
            traffic.remote_shared(lead - 1 + cycle, 3 * k % PORTS, 0x40 + k, UPGRADE, 60, 70)
        unit.step("WAIT", arg=lead + stall_start)
        unit.step("SNOOP_HOLD", data=1)
        unit.step("WAIT", arg=stall)
        unit.step("STREAM", port=STREAM_SNOOP, arg=backlog)
        unit.step("SNOOP_HOLD", data=0)
        finish(unit)
        unit.step("SNOOP_CHECK")


def snoop_stall_traffic(unit, traffic):
    """Remote commands under random ring-stop stalls, with lines of both kinds.

    Three commands arrive together every 12 cycles, on the ports in turn.
    A third of them has a line from the ring-stop and a third a line from
    another port.
    """
    unit.step("RING_STALL", data=50)
    unit.step("SNOOP_CHECK", arg=SNOOP_LATENCY)
    unit.next_phase()
    for k in range(180):
        port = k % PORTS
        options = dict(presp_gap=160, cresp_gap=None)
        if k % 3 == 1:
            options.update(line="local", line_order=traffic.random.randrange(PORTS))
        elif k % 3 == 2:
            options.update(line="pass", line_port=(port + traffic.random.randrange(1, PORTS)) % PORTS)
        traffic.remote(4 + 12 * (k // 3), port, **options)
    finish(unit)
    unit.step("SNOOP_CHECK")
    unit.step("RING_STALL", data=0)


def reader_streams(unit, traffic):
    """Three lines waiting for one reader leave in 24 cycles, on port 4 and on ring_rdata."""
    unit.next_phase()
    for k in range(3):
        command = traffic.remote(4 + k, 4, hop=0, op=READ_SHARED, cresp_gap=None)
        unit.remote_item(40, k, KIND_LINE, command.tag, line_id=unit.new_line())
    unit.step("STREAM", port=4, arg=24)
    finish(unit)

    unit.next_phase()
    for k in range(3):
        traffic.own_read(4 + k, line_port=5 + k)
    unit.step("STREAM", port=STREAM_RDATA, arg=24)
    finish(unit)


def issue_burst_lowered(unit, traffic):
    """A full bucket, then ISSUE_BURST lowered, then local commands back to back.

    The check allows ISSUE_BURST + ceil(n / ISSUE_GAP) commands in any n
    cycles, so only a bucket that keeps two tokens too many shows within
    its slack.
    """
    for gap, full, burst in ((8, 4, 1), (8, 4, 2), (10, 3, 1)):
        unit.apb_write(ADDR_ISSUE, gap | full << 8)
        unit.step("WAIT", arg=300)
        unit.apb_write(ADDR_ISSUE, gap | burst << 8)
        unit.step("WAIT", arg=300)
        unit.step("ISSUE_CHECK", arg=gap, data=burst)
        unit.next_phase()
        for k in range(12):
            traffic.own_plain(4)
        finish(unit)
        unit.step("ISSUE_CHECK", arg=0, data=0)


def line_buffer_load(unit, traffic, shuffled=False):
    """Half a command a cycle, each moving a line with its beats back to back.

    In every 16 cycles one own read whose line arrives on a port, one remote
    command whose line the ring-stop supplies and six remote commands whose
    lines arrive on a port other than their command's. Commands go to ports
    at random, and lines arrive on the ports in rotation. With shuffled set,
    each ring-stop line comes in a beat order drawn from the seven other
    than 0 to 7.
    """
    unit.apb_write(ADDR_ISSUE, 2 | 4 << 8)
    unit.next_phase()
    period = 16
    lead = 16
    arrival = 0
    for k in range(270):
        start = lead + k * period
        traffic.own_read(start, line_port=arrival % PORTS)
        arrival += 1
        order = traffic.random.randrange(1, PORTS) if shuffled else 0
        traffic.remote(start + 1, traffic.random.randrange(PORTS), line="local", line_order=order)
        for j in range(6):
            line_port = arrival % PORTS
            arrival += 1
            port = traffic.random.choice([p for p in range(PORTS) if p != line_port])
            traffic.remote(start + 3 + 2 * j, port, line="pass", line_port=line_port)
    unit.step("WAIT", arg=lead + 16 * period)
    unit.step("WINDOW", data=1)
    unit.step("WAIT", arg=4000)
    unit.step("WINDOW", arg=4, data=0)
    finish(unit)


def rated_line_load(unit, traffic, seed):
    """The rated load: eight remote reads in every 16 cycles, each line arriving whole on another port.

    Read n is in the PHY input register of port 3n mod 8 in cycle 2n, with
    tag 40 + n mod 192 and hop count 0, and its partial and combined
    responses come 16 and 26 cycles after it. Its line arrives in a
    shuffled beat order on one of the seven other ports drawn at random,
    from 2 cycles after the command or right behind that port's line
    before it. A tag comes back only long after its line has arrived. The
    figure is taken over 4,000 cycles from cycle 480. Every line must leave
    with its data, and IRQ_STATUS bit 8 must stay clear.
    """
    traffic.random.seed(seed)
    unit.apb_write(ADDR_IRQ_STATUS, 1 << 8)
    unit.next_phase()
    lead = 4
    port_free = [0] * PORTS
    arrived = {}
    for n in range((LOAD_LEAD + LOAD_WINDOW) // 2):
        cycle = 2 * n
        tag = OWN_LIMIT + 1 + n % (0xFF - OWN_LIMIT)
        assert arrived.get(tag, -TAG_REUSE_MARGIN) + TAG_REUSE_MARGIN <= cycle
        port = 3 * n % PORTS
        line_port = (port + traffic.random.randrange(1, PORTS)) % PORTS
        port_free[line_port] = max(cycle + 2, port_free[line_port]) + 8
        arrived[tag] = port_free[line_port]
        traffic.remote(lead - 1 + cycle, port, tag=tag, hop=0, op=READ_SHARED, line="pass", line_port=line_port,
                       line_order=traffic.random.randrange(1, PORTS), line_gap=2, presp_gap=16, cresp_gap=26)
    load_window(unit, lead, seed)
    unit.apb_read(ADDR_IRQ_STATUS, 0, 1 << 8)
    finish(unit)


def balanced_line_load(unit, traffic, seed):
    """The line-buffer load at half a command a cycle, with commands on ports three apart.

    In every 16 cycles one own read whose line arrives on a port drawn at
    random, one remote command whose line the ring-stop supplies in a
    shuffled beat order and six remote commands whose lines arrive whole on
    one of the seven other ports drawn at random. The remote commands
    arrive on ports three apart in turn. The figure is taken over 4,000
    cycles from cycle 480.
    """
    traffic.random.seed(seed)
    unit.apb_write(ADDR_ISSUE, 2 | 4 << 8)
    unit.next_phase()
    lead = 4
    period = 16
    number = 0
    for k in range((LOAD_LEAD + LOAD_WINDOW) // period):
        start = lead + k * period
        traffic.own_read(start, line_port=traffic.random.randrange(PORTS))
        traffic.remote(start + 1, 3 * number % PORTS, line="local", line_order=traffic.random.randrange(1, PORTS))
        number += 1
        for j in range(6):
            port = 3 * number % PORTS
            number += 1
            traffic.remote(start + 3 + 2 * j, port, line="pass",
                           line_port=(port + traffic.random.randrange(1, PORTS)) % PORTS)
    load_window(unit, lead, seed)
    finish(unit)


def load_window(unit, lead, seed):
    unit.step("WAIT", arg=lead + LOAD_LEAD)
    unit.step("WINDOW", data=1)
    unit.step("WAIT", arg=LOAD_WINDOW)
    unit.step("WINDOW", port=seed, arg=4 | 8, data=0)


def apb_reset_cut(unit):
    """A write cut off by a one-cycle apb_rst_n, and an access in the first cycle after it.

    The cut-off write of TIMEOUT may be made or not. The access after it
    must be served with its own data, a write made before its apb_pready.
    """
    unit.apb_write(ADDR_IRQ_ENABLE, 0x1BCD)
    for wait in (0, 1):
        unit.step("APB_ABANDON", port=wait, arg=ADDR_TIMEOUT, data=0x6F, mask=1)
        unit.apb_write(ADDR_IRQ_ENABLE, 0x1F00)
        unit.apb_read(ADDR_IRQ_ENABLE, 0x1F00, 0x1FFF)
        unit.apb_write(ADDR_IRQ_ENABLE, 0x1BCD)
        unit.step("APB_ABANDON", port=wait, arg=ADDR_TIMEOUT, data=0x6F, mask=1)
        unit.apb_read(ADDR_IRQ_ENABLE, 0x1BCD, 0x1FFF)
    unit.step("APB_ABANDON", port=1, arg=ADDR_TIMEOUT, data=0x6F, mask=3)
    unit.apb_write(ADDR_IRQ_ENABLE, 0x1F00)
    unit.apb_read(ADDR_IRQ_ENABLE, 0x1F00, 0x1FFF)
    unit.apb_write(ADDR_TIMEOUT, 1024)
    unit.apb_write(ADDR_IRQ_ENABLE, 1 << 11)


# ============================================================================
# Runs
# ============================================================================

def run_apb():
    unit = Unit("apb", 0, 0)
    release_resets(unit)

    # reset values
    unit.apb_read(ADDR_ID, ID_VALUE)
    unit.apb_read(ADDR_OWN_TAGS, 0x0000, 0xFFFF)
    unit.apb_read(ADDR_TIMEOUT, 1024, 0xFFFF)
    unit.apb_read(ADDR_ISSUE, 2 | 1 << 8, 0x7FF)
    unit.apb_read(ADDR_IRQ_STATUS, 0, 0x1FFF)
    unit.apb_read(ADDR_IRQ_ENABLE, 0, 0x1FFF)
    unit.apb_read(ADDR_STRAY_COUNT, 0, 0xFFFF)
    unit.apb_read(ADDR_LATE_COUNT, 0, 0xFFFF)
    for port in range(PORTS):
        unit.apb_read(port_ctrl(port), 0, 0x1F7)
        unit.apb_read(port_status(port), IDLE, 0xFF1F)

    # read and write
    unit.apb_write(ADDR_OWN_TAGS, 0x7F10)
    unit.apb_read(ADDR_OWN_TAGS, 0x7F10, 0xFFFF)
    unit.apb_write(ADDR_TIMEOUT, 0xBEEF)
    unit.apb_read(ADDR_TIMEOUT, 0xBEEF, 0xFFFF)
    unit.apb_write(ADDR_TIMEOUT, 1024)
    unit.apb_write(ADDR_ISSUE, 5 | 3 << 8)
    unit.apb_read(ADDR_ISSUE, 5 | 3 << 8, 0x7FF)
    unit.apb_write(ADDR_IRQ_ENABLE, 0x0A5A)
    unit.apb_read(ADDR_IRQ_ENABLE, 0x0A5A, 0x1FFF)
    for port in range(PORTS):
        value = ctrl(enable=0, flushed=port & 1, hops=port % 8)
        unit.apb_write(port_ctrl(port), value)
        unit.apb_read(port_ctrl(port), value, 0x1F7)
    unit.apb_write(port_ctrl(2), ctrl(enable=0, hops=0, clear=1))
    unit.apb_read(port_ctrl(2), ctrl(enable=0, hops=0), 0x1F7)
    unit.apb_write(ADDR_ID, 0)
    unit.apb_read(ADDR_ID, ID_VALUE)

    # unmapped addresses answer with pslverr
    unit.step("APB_SLVERR", arg=0x100, data=1)
    unit.step("APB_SLVERR", arg=0xFFC, data=3)
    unit.step("APB_SLVERR", arg=ADDR_ID, data=0)

    # out-of-range local tag: IRQ bit 11, W1C, interrupt line
    unit.apb_write(ADDR_OWN_TAGS, OWN_BASE | OWN_LIMIT << 8)
    unit.apb_write(ADDR_IRQ_ENABLE, 1 << 11)
    unit.next_phase()
    unit.own_command(4, 0x80, READ_SHARED, 0x123456789, [NULL] * PORTS, dropped=True,
                     lresp_mode=LRESP_NONE)
    unit.step("WAIT", arg=200)
    unit.apb_read(ADDR_IRQ_STATUS, 1 << 11, 0x1FFF)
    unit.step("IRQ", arg=100, data=1)
    unit.apb_write(ADDR_IRQ_STATUS, 1 << 10)
    unit.apb_read(ADDR_IRQ_STATUS, 1 << 11, 0x1FFF)
    unit.apb_write(ADDR_IRQ_STATUS, 1 << 11)
    unit.apb_read(ADDR_IRQ_STATUS, 0, 0x1FFF)
    unit.step("IRQ", arg=100, data=0)

    # APB reset alone changes no register; first access right after it
    unit.step("APB_RESET", data=0)
    unit.step("WAIT", arg=100)
    unit.step("APB_RESET", data=1)
    unit.apb_read(ADDR_ID, ID_VALUE)
    unit.apb_read(ADDR_OWN_TAGS, OWN_BASE | OWN_LIMIT << 8, 0xFFFF)
    unit.apb_read(port_ctrl(7), ctrl(enable=0, flushed=1, hops=7), 0x1F7)
    finish(unit)
    apb_reset_cut(unit)

    # Scan mode bypasses every reset synchronizer, so ports held in reset
    # by their pins come out of it once scan_clk reaches them.
    unit.step("FABRIC_RESET", data=0)
    for port in range(PORTS):
        unit.step("LINK_RESET", port=port, data=0)
    unit.step("WAIT", arg=100)
    unit.step("SCAN_MODE", data=1)
    unit.step("WAIT", arg=300)
    for port in range(PORTS):
        unit.apb_read(port_status(port), 0, IN_RESET | SWITCHING)
    unit.apb_write(port_ctrl(6), ctrl(enable=0, hops=5))
    unit.apb_read(port_ctrl(6), ctrl(enable=0, hops=5), 0x1F7)

    # Link mode in scan capture. Both clock entries of every port take
    # scan_clk, so the receive elastic buffers see equal clocks and the idle
    # flits of the running link partners overflow none of them.
    for port in range(PORTS):
        unit.apb_write(port_ctrl(port), ctrl(enable=0, mode=1))
    unit.step("PARTNER_MODE", port=0xFF, data=1)
    unit.step("TRAFFIC", port=0xFF, data=1)
    for port in range(PORTS):
        unit.apb_poll(port_status(port), LINK_MODE, LINK_MODE | SWITCHING | IN_RESET)
    unit.step("WAIT", arg=400)
    for port in range(PORTS):
        unit.apb_read(port_status(port), LINK_MODE, LINK_MODE | ERROR)
    unit.step("TRAFFIC", port=0xFF, data=0)
    unit.step("SCAN_MODE", data=0)
    unit.step("WAIT", arg=100)
    return unit


def run_workload():
    """Fabric mode, a flit every cycle each way, 0.5 commands and 8 LB beats per cycle.

    Every 64 cycles: 6 own reads whose line comes back from a port to the
    ring-stop, 6 remote commands whose line the ring-stop supplies, and 20
    remote commands whose line passes from one port to another.
    """
    unit = Unit("workload", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 1)
    bring_up(unit)
    unit.next_phase()

    period = 64
    periods = 36
    lead = 32
    remote_number = 0
    own_number = 0
    for k in range(periods):
        start = lead + k * period
        for j in range(6):
            traffic.own_read(start + 3 + 10 * j, line_port=own_number % PORTS)
            own_number += 1
        for r in range(26):
            port = remote_number % PORTS
            offset = start + (r * period) // 26
            if r % 13 in (2, 6, 10):
                traffic.remote(offset, port, line="local")
            else:
                traffic.remote(offset, port, line="pass", line_port=(port + 3) % PORTS)
            remote_number += 1

    unit.step("WAIT", arg=lead + 8 * period)
    unit.step("WINDOW", data=1)
    unit.step("WAIT", arg=24 * period)
    unit.step("WINDOW", arg=1, data=0)
    finish(unit)
    check_counters(unit)
    return unit


def run_linkrate():
    """All ports in link mode, forwarding and combined responses on every port."""
    unit = Unit("linkrate", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 2)
    bring_up(unit, mode=1)
    unit.next_phase()

    for k in range(120):
        start = 40 + 16 * k
        traffic.own_read(start, line_port=k % PORTS)
        traffic.own_plain(start + 8)
        for port in range(PORTS):
            line = "pass" if (k + port) % 4 == 0 else None
            traffic.remote(start + 2 * port // 2 + (port % 2), port, line=line, line_port=(port + 5) % PORTS)

    unit.step("WAIT", arg=40 + 16 * 20)
    unit.step("WINDOW", data=1)
    unit.step("WAIT", arg=16 * 80)
    unit.step("WINDOW", arg=2, data=0)
    finish(unit)
    check_counters(unit)

    # Lines back to back into ports 0 and 7. A link-rate line leaves staging
    # only as its banks come round, so each staging buffer holds two lines
    # at once and the line buffer tracks both slots of the port.
    unit.next_phase()
    for k in range(24):
        traffic.remote(4 + 4 * k, 1 + k % 6, line="pass", line_port=0)
        traffic.remote(6 + 4 * k, 1 + (k + 3) % 6, line="pass", line_port=7)
    for k in range(8):
        traffic.own_read(40 + 8 * k, line_port=(0, 7)[k % 2])
    finish(unit)

    # Lines to leave on port 7 with lclk7 at half rate. The line buffer
    # reads them faster than the link drains them, so it runs out of
    # credits for port 7 and must wait. The commands queue at the slow
    # partner, so their passing responses come late, and six at a time
    # keep the local-response queue of port 7 from filling.
    unit.step("LCLK_PERIOD", port=7, data=2560)
    unit.next_phase()
    for k in range(12):
        traffic.remote(4 + 2 * k + 50 * (k // 6), 7, line="pass", line_port=1 + k % 6, presp_gap=40,
                       cresp_gap=80)
    finish(unit)
    unit.step("LCLK_PERIOD", port=7, data=0)
    check_counters(unit)
    staging_fast_lclk(unit, traffic)
    link_crc_error(unit, traffic, 2, 1280)
    link_crc_error(unit, traffic, 5, 1250)

    # A PHY clock faster than fclk overruns every receive elastic buffer.
    # The reader finds the overrun by the lap bit, and the port goes to error.
    for port in range(PORTS):
        unit.step("LCLK_PERIOD", port=port, data=700)
    unit.step("WAIT", arg=200)
    for port in range(PORTS):
        unit.port_error(port)
        unit.apb_read(port_status(port), ERROR | LINK_MODE, ERROR | LINK_MODE)
    unit.apb_read(ADDR_IRQ_STATUS, 0xFF, 0x1FFF)
    for port in range(PORTS):
        unit.step("LCLK_PERIOD", port=port, data=0)
    unit.step("WAIT", arg=50)
    for port in range(PORTS):
        unit.apb_write(port_ctrl(port), ctrl(mode=1, clear=1))
        unit.apb_read(port_status(port), LINK_MODE, ERROR | LINK_MODE)
    return unit


def run_modeswitch():
    """Each port goes fabric -> link -> fabric under traffic on the others."""
    unit = Unit("modeswitch", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 3)
    bring_up(unit)

    for port in range(PORTS):
        for mode in (1, 0):
            # traffic everywhere, then quiet own commands
            unit.next_phase()
            for k in range(6):
                traffic.own_read(10 + 12 * k, line_port=(port + k) % PORTS)
                for other in range(PORTS):
                    traffic.remote(10 + 12 * k + other, other, presp_gap=20, cresp_gap=30)
            finish(unit)

            # disable; traffic on the other seven ports through the switch
            disable_flushed(unit, port, mode=1 - mode)
            unit.apb_poll(port_status(port), IDLE, IDLE)
            unit.next_phase()
            others = [p for p in range(PORTS) if p != port]
            for k in range(6):
                start = 4 + 16 * k

                # The MODE write clears FLUSHED, so every own command that
                # merges from then on is retried. The model keeps FLUSHED from
                # the start of the phase, so these carry a RETRY local response.
                presp = [traffic.random.choice([NULL, SHARED]) for _ in range(PORTS)]
                unit.own_command(start, traffic.own_tags.take(), UPGRADE, traffic.address(), presp, lresp=RETRY)

                for j, other in enumerate(others):
                    line = "local" if (j + k) % 7 == 0 else "pass" if (j + k) % 2 else None
                    traffic.remote(start + 1 + 2 * j, other, line=line, line_port=others[(j + 3) % 7],
                                   presp_gap=20, cresp_gap=30)
            unit.step("WAIT", arg=28)

            # switch while the remote traffic goes on
            unit.apb_write(port_ctrl(port), ctrl(enable=0, mode=mode))
            unit.port_reset(port)
            unit.apb_poll(port_status(port), mode * LINK_MODE, LINK_MODE | SWITCHING | IN_RESET)
            unit.step("PARTNER_MODE", port=port, data=mode)
            unit.port_reset(port, False)
            finish(unit)
            unit.apb_write(port_ctrl(port), ctrl(mode=mode))

            # the port in its new mode
            unit.next_phase()
            for k in range(4):
                traffic.own_read(10 + 12 * k, line_port=port)
                traffic.remote(12 + 12 * k, port, line="pass", line_port=(port + 2) % PORTS)
                traffic.remote(14 + 12 * k, (port - 1) % PORTS)
            finish(unit)

    unit.step("MUX_FIGURE", data=1)
    check_counters(unit)
    return unit


def steady_traffic(unit, traffic, cycles):
    for k in range(cycles // 16):
        traffic.own_read(8 + 16 * k, line_port=k % PORTS)
        for port in range(PORTS):
            if (port + k) % 2 == 0:
                traffic.remote(8 + 16 * k + port, port, line="pass" if port % 3 == 0 else None,
                               line_port=(port + 4) % PORTS)


def run_resets():
    """Each reset alone in mid-traffic, and an access in the first cycle after it."""
    unit = Unit("resets", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 4)
    bring_up(unit)

    # link reset of each port alone
    for port in range(PORTS):
        unit.next_phase()
        steady_traffic(unit, traffic, 400)
        unit.step("WAIT", arg=150)
        unit.step("TOLERATE", data=1)
        unit.step("LINK_RESET", port=port, data=0)
        unit.step("WAIT", arg=40)
        unit.step("LINK_RESET", port=port, data=1)
        unit.apb_poll(port_status(port), 0, IN_RESET)
        unit.step("WAIT", arg=500)
        unit.step("FORGET")
        unit.step("TOLERATE", data=0)
        unit.apb_write(port_ctrl(port), ctrl(clear=1))
        unit.apb_poll(port_status(port), 0, ERROR | IN_RESET)

        # first flits after the port is back
        unit.next_phase()
        traffic.remote(0, port, line="pass", line_port=(port + 1) % PORTS)
        traffic.own_read(2, line_port=port)
        finish(unit)

    # fabric reset alone: registers return to reset values, mux keeps running
    unit.next_phase()
    steady_traffic(unit, traffic, 400)
    unit.step("WAIT", arg=150)
    unit.step("TOLERATE", data=1)
    unit.step("FABRIC_RESET", data=0)
    unit.fabric_reset()
    unit.step("WAIT", arg=40)
    unit.step("FORGET")
    unit.step("TOLERATE", data=0)
    unit.next_phase()
    unit.own_command(0, 0x00, READ_SHARED, 0xABCDE0123, [NULL] * PORTS, lresp=RETRY, lresp_delay=4)
    unit.step("FABRIC_RESET", data=1)
    unit.apb_read(ADDR_ID, ID_VALUE)
    finish(unit)

    # every port disabled and idle
    for port in range(PORTS):
        unit.apb_read(port_status(port), IDLE, 0xFF1F)

    configure(unit)
    traffic.own_tags = Tags(OWN_BASE + 1, OWN_LIMIT)
    unit.next_phase()
    steady_traffic(unit, traffic, 200)
    finish(unit)

    # APB reset alone: traffic carries on untouched
    unit.next_phase()
    steady_traffic(unit, traffic, 600)
    unit.step("WAIT", arg=100)
    unit.step("APB_RESET", data=0)
    unit.step("WAIT", arg=60)
    unit.step("APB_RESET", data=1)
    unit.apb_read(ADDR_ID, ID_VALUE)
    unit.apb_read(port_ctrl(3), ctrl(), 0x1F7)
    finish(unit)

    idle_after_link_reset(unit, traffic)
    reset_open_line(unit, traffic)
    link_reset_pulse(unit, traffic)

    unit.step("MUX_FIGURE", data=0)
    return unit


def run_errors():
    unit = Unit("errors", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 5)
    bring_up(unit, timeout=300)
    unit.step("TRAFFIC", port=0xFF, data=0)

    # FLUSHED set, then a CRC error on port 3 while own command A waits for it
    unit.apb_write(port_ctrl(3), ctrl(flushed=1))
    unit.next_phase()
    a = traffic.own_read(4, silent=1 << 3)
    traffic.remote(45, 5, line="pass", line_port=3)
    unit.remote_item(60, 3, KIND_PRESP, 0x90, seq=1, code=SHARED, corrupt=True)

    # The flit after the failing one has its command ignored, while its beat
    # and the rest of the line are still taken in the error state.
    unit.remote_item(61, 3, KIND_CMD, traffic.remote_tags.take(), seq=0, code=READ_SHARED, hop=HOPS,
                     addr=traffic.address(), lost=True)
    unit.step("WAIT", arg=120)
    unit.port_error(3)
    unit.apb_read(port_status(3), ERROR, ERROR)
    unit.apb_read(port_ctrl(3), ctrl(), 0x1F7)
    unit.apb_read(ADDR_IRQ_STATUS, 1 << 3, 1 << 3)

    # issued while port 3 is in error with FLUSHED clear: RETRY, no command on port 3
    unit.next_phase()
    unit.own_command(4, traffic.own_tags.take(), READ_EXCL, traffic.address(), [NULL] * PORTS, lresp=NULL)
    traffic.own_plain(10)
    traffic.remote(20, 5, line="pass", line_port=6)
    finish(unit)

    # clear; the late answer for A is stray, as is a response with no command
    unit.apb_write(port_ctrl(3), ctrl(clear=1))
    unit.apb_poll(port_status(3), 0, ERROR)
    unit.next_phase()
    unit.remote_item(4, 3, KIND_PRESP, a.tag, code=NULL, own_seq=True, stray=True)
    unit.remote_item(8, 4, KIND_PRESP, 0x3E, seq=2, code=NULL, stray=True)
    traffic.own_read(30, line_port=3)
    finish(unit)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    check_counters(unit)

    # wrong issue number on an awaited port: stray, the right one still counts
    unit.next_phase()
    b = traffic.own_plain(4, delay=40)
    unit.remote_item(20, 6, KIND_PRESP, b.tag, code=RETRY, own_seq=True, seq_delta=1, stray=True)
    finish(unit)
    check_counters(unit)

    # Commands with an own tag from the far side, and slots whose valid bit
    # is low with every other field set, on every port. None of them is a
    # remote command, so nothing is allocated, snooped or forwarded. Each
    # command with an own tag counts as stray, and the last eight arrive in
    # one cycle.
    unit.apb_write(ADDR_STRAY_COUNT, 0)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    check_counters(unit)
    unit.next_phase()
    for port in range(PORTS):
        start = 4 + 6 * port
        unit.remote_item(start, port, KIND_CMD, OWN_LIMIT - port, seq=port % 4, code=READ_EXCL,
                         hop=1 + port % 7, addr=traffic.address())
        unit.remote_item(start + 2, port, KIND_CMD, traffic.remote_tags.take(), seq=3, code=READ_SHARED,
                         hop=7, addr=traffic.address(), invalid=True)
        unit.remote_item(start + 2, port, KIND_PRESP, traffic.remote_tags.take(), seq=3, code=RETRY,
                         invalid=True)
        unit.remote_item(start + 2, port, KIND_CRESP, traffic.remote_tags.take(), seq=3, code=MODIFIED,
                         hop=7, invalid=True)
    for port in range(PORTS):
        unit.remote_item(60, port, KIND_CMD, OWN_BASE + port, seq=1, code=READ_SHARED, hop=0,
                         addr=traffic.address())
    finish(unit)
    unit.step("WAIT", arg=40)
    check_counters(unit)
    unit.step("IRQ", arg=100, data=1)
    unit.apb_write(ADDR_STRAY_COUNT, 0)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    unit.step("IRQ", arg=100, data=0)

    # Timeout before an answer: port 5 never answers and every other answer
    # is NULL, so only the timeout makes the exclusive read RETRY.
    unit.next_phase()
    unit.own_command(4, traffic.own_tags.take(), READ_EXCL, traffic.address(), [NULL] * PORTS, lresp=NULL,
                     silent=1 << 5, exact=False)
    unit.step("WAIT", arg=400)
    unit.port_error(5)
    unit.apb_read(port_status(5), ERROR, ERROR)
    unit.apb_read(ADDR_IRQ_STATUS, 1 << 5, 1 << 5)
    unit.next_phase()
    traffic.own_plain(4)
    finish(unit)
    unit.apb_write(port_ctrl(5), ctrl(clear=1))
    unit.apb_poll(port_status(5), 0, ERROR)

    # A timeout with no port answering puts all eight in error, and each
    # must then leave it on its own ERR_CLEAR.
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    unit.next_phase()
    unit.own_command(4, traffic.own_tags.take(), READ_EXCL, traffic.address(), [NULL] * PORTS, lresp=NULL,
                     silent=0xFF, exact=False)
    unit.step("WAIT", arg=400)
    for port in range(PORTS):
        unit.port_error(port)
    unit.apb_read(ADDR_IRQ_STATUS, 0xFF, 0xFF)
    finish(unit)

    # a CRC failure on every port while in error sets its receiver's error too
    unit.next_phase()
    for port in range(PORTS):
        unit.remote_item(4 + 8 * port, port, KIND_PRESP, 0x90, seq=1, code=SHARED, corrupt=True)
    unit.step("WAIT", arg=120)
    for port in range(PORTS):
        unit.apb_read(port_status(port), ERROR, ERROR)
        unit.apb_write(port_ctrl(port), ctrl(clear=1))
        unit.apb_poll(port_status(port), 0, ERROR)
    unit.next_phase()
    traffic.own_plain(4)
    finish(unit)

    # late local response (DR-4): X answered late, tag reused for Y
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    unit.next_phase()
    traffic.remote(4, 2, tag=0xA0, lresp=MODIFIED, lresp_delay=220, late=True, presp_gap=30, cresp_gap=40)
    traffic.remote(120, 2, tag=0xA0, lresp=SHARED, lresp_delay=4, presp_gap=30, cresp_gap=40)
    traffic.remote(130, 6, tag=0xA1, lresp=SHARED, lresp_mode=LRESP_WRONG_GEN, late=True,
                   presp_gap=30, cresp_gap=None)
    finish(unit)
    check_counters(unit, late=2, irq=1 << 10)

    # A CRC failure on each port while it is up. Every error holds until
    # the port's own ERR_CLEAR.
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    unit.next_phase()
    for port in range(PORTS):
        unit.remote_item(4 + 8 * port, port, KIND_PRESP, 0x92, seq=2, code=SHARED, corrupt=True)
    unit.step("WAIT", arg=400)
    for port in range(PORTS):
        unit.port_error(port)
        unit.apb_read(port_status(port), ERROR, ERROR)
    unit.apb_read(ADDR_IRQ_STATUS, 0xFF, 0x1FFF)
    for port in range(PORTS):
        unit.apb_write(port_ctrl(port), ctrl(clear=1))
        unit.apb_read(port_status(port), 0, ERROR)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)

    # A line whose command failed CRC finds no open line for its tag and is
    # dropped. Tags B4 and BB take the first and the last of eight
    # allocations in one cycle, so that one of them still stands in the
    # allocation queue's storage at its head once the queue is empty.
    unit.next_phase()
    for port in range(PORTS):
        traffic.remote(4, port, tag=0xB4 + port, line="pass" if port in (0, 7) else None, line_port=5,
                       presp_gap=30, cresp_gap=None)
    finish(unit)
    unit.next_phase()
    for tag in (0xB4, 0xBB):
        unit.remote_item(4, 2, KIND_CMD, tag, seq=1, code=READ_SHARED, hop=0, addr=traffic.address(),
                         corrupt=True)
        unit.remote_item(20, 6, KIND_LINE, tag, line_id=unit.new_line())
    unit.step("WAIT", arg=200)
    unit.port_error(2)
    unit.apb_read(port_status(2), ERROR, ERROR)
    unit.apb_write(port_ctrl(2), ctrl(clear=1))
    unit.apb_poll(port_status(2), 0, ERROR)
    finish(unit)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)

    # The last answer comes in the cycle before the head's count reaches
    # TIMEOUT, so the command merges SHARED and no port goes to error.
    unit.apb_write(ADDR_TIMEOUT, 100)
    unit.next_phase()
    unit.own_command(4, traffic.own_tags.take(), READ_SHARED, traffic.address(), [SHARED] * PORTS, lresp=NULL,
                     delay=TIMEOUT_EDGE_DELAY)
    finish(unit)
    for port in range(PORTS):
        unit.apb_read(port_status(port), 0, ERROR)
    check_counters(unit, late=2, irq=0)

    # Three lines back to back on port 0, of which the second and third lose
    # their last beat to a CRC failure. Each of those stays open in one of
    # the two staging slots and is never sent on, and a link reset of port 0
    # then abandons them.
    unit.next_phase()
    for lost in (-1, 7, 7):
        tag = traffic.remote_tags.take()
        unit.remote_item(4, 3, KIND_CMD, tag, seq=1, code=READ_SHARED, hop=0, addr=traffic.address(),
                         lresp=NULL)
        unit.remote_item(20, 0, KIND_LINE, tag, line_id=unit.new_line(), corrupt_beat=lost)
    unit.step("WAIT", arg=200)
    unit.port_error(0)
    unit.apb_read(port_status(0), ERROR, ERROR | IDLE)
    unit.step("LINK_RESET", port=0, data=0)
    unit.port_reset(0)
    unit.step("WAIT", arg=40)
    unit.step("LINK_RESET", port=0, data=1)
    unit.port_reset(0, False)
    unit.apb_write(port_ctrl(0), ctrl(clear=1))
    unit.apb_poll(port_status(0), 0, ERROR | IN_RESET)
    finish(unit)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)

    # Reserved local-response codes merge as RETRY, for an own command and
    # for a passing response. A local response that reaches the top in the
    # cycle of its passing response still joins it.
    unit.next_phase()
    unit.own_command(4, traffic.own_tags.take(), READ_SHARED, traffic.address(), [SHARED] * PORTS, lresp=5)
    traffic.remote(10, 4, lresp=6, presp_gap=30, cresp_gap=None)
    traffic.remote(60, 1, lresp=SHARED, lresp_delay=JOIN_EDGE_DELAY, presp_gap=30, cresp_gap=None)
    finish(unit)
    unit.apb_write(ADDR_LATE_COUNT, 0)
    check_counters(unit)

    for lead in ("second", "second", "first", "both", "reset"):
        staging_open_line(unit, traffic, lead)
    check_counters(unit)
    return unit


def run_portdrop():
    """A port drops out before answering: error, link reset, disable."""
    unit = Unit("portdrop", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 6)
    bring_up(unit)
    unit.step("TRAFFIC", port=0xFF, data=0)

    for port, how in ((1, "error"), (4, "reset"), (6, "disable")):
        # the port never answers these two; it then drops out
        unit.next_phase()
        traffic.own_read(4, silent=1 << port)
        traffic.own_plain(8, silent=1 << port)
        unit.step("WAIT", arg=60)
        if how == "error":
            unit.next_phase()
            unit.remote_item(0, port, KIND_PRESP, 0x91, seq=0, code=NULL, corrupt=True)
            unit.port_error(port)
        elif how == "reset":
            unit.step("LINK_RESET", port=port, data=0)
            unit.port_reset(port)
        else:
            unit.apb_write(port_ctrl(port), ctrl(enable=0))
        unit.step("WAIT", arg=40)

        # issued while the port is down and not FLUSHED: RETRY
        unit.next_phase()
        traffic.own_read(4)
        finish(unit)

        # FLUSHED set: the missing port no longer forces RETRY
        unit.apb_write(port_ctrl(port), ctrl(enable=int(how != "disable"), flushed=1))
        unit.next_phase()
        traffic.own_read(4)
        finish(unit)

        # back up
        if how == "reset":
            unit.step("LINK_RESET", port=port, data=1)
            unit.port_reset(port, False)
        unit.apb_write(port_ctrl(port), ctrl(clear=1))
        unit.apb_poll(port_status(port), 0, ERROR | IN_RESET)
        unit.next_phase()
        traffic.own_read(4, line_port=port)
        finish(unit)

    # Port 6 answers and is disabled before port 1's slow answer completes
    # the merge, so its answer no longer counts and the command merges RETRY.
    unit.next_phase()
    unit.own_command(4, traffic.own_tags.take(), READ_EXCL, traffic.address(), [NULL] * PORTS, lresp=NULL,
                     slow_port=1, slow_extra=250, down_at_merge=1 << 6)
    unit.step("WAIT", arg=40)
    unit.apb_write(port_ctrl(6), ctrl(enable=0))
    finish(unit)
    unit.apb_write(port_ctrl(6), ctrl())
    check_counters(unit, irq=1 << 1)
    return unit


def run_faults():
    """A port that fails around the merge, combined responses with an own tag, and stray floods."""
    unit = Unit("faults", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 11)
    bring_up(unit)
    unit.step("TRAFFIC", port=0xFF, data=0)
    presp = [NULL] * PORTS
    presp[6] = SHARED

    # Port 6 answers an exclusive read SHARED and fails CRC before port 1's
    # slow answer completes the merge. It is still in error at the merge,
    # so the command merges RETRY and its sockets keep their copies safely.
    unit.next_phase()
    unit.own_command(4, traffic.own_tags.take(), READ_EXCL, traffic.address(), presp, lresp=NULL,
                     slow_port=1, slow_extra=250, down_at_merge=1 << 6)
    unit.remote_item(60, 6, KIND_PRESP, traffic.remote_tags.take(), seq=0, code=NULL, corrupt=True)
    unit.step("WAIT", arg=120)
    unit.port_error(6)
    unit.apb_read(port_status(6), ERROR, ERROR)
    finish(unit)
    unit.apb_read(port_status(6), ERROR, ERROR)
    unit.apb_read(ADDR_IRQ_STATUS, 1 << 6, 0x1FFF)
    unit.apb_write(port_ctrl(6), ctrl(clear=1))
    unit.apb_poll(port_status(6), 0, ERROR)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)

    # The same with port 6's failing flit one cycle before, in the cycle of
    # and one cycle after port 1's answer, which puts port 6 down one cycle
    # before the merge, in its cycle and one cycle after it. The first two
    # merge RETRY without port 6. The third merges SHARED, and port 6 must
    # still send the combined response in the error state.
    for gap in (-1, 0, 1):
        unit.next_phase()
        unit.own_command(4, traffic.own_tags.take(), READ_EXCL, traffic.address(), presp, lresp=NULL,
                         slow_port=1, slow_extra=100, error_port=6, error_gap=gap)
        finish(unit)
        unit.port_error(6)
        unit.apb_read(port_status(6), ERROR, ERROR)
        unit.apb_read(ADDR_IRQ_STATUS, 1 << 6, 0x1FFF)
        unit.apb_write(port_ctrl(6), ctrl(clear=1))
        unit.apb_poll(port_status(6), 0, ERROR)
        unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    check_counters(unit)

    # Combined responses with an own tag on every port, port 2 disabled, the
    # last eight in one cycle. None reaches ring_cresp or is forwarded and
    # each counts as a stray, while a remote one beside them still passes.
    unit.apb_write(port_ctrl(2), ctrl(enable=0))
    unit.next_phase()
    for port in range(PORTS):
        unit.remote_item(4 + 4 * port, port, KIND_CRESP, OWN_BASE + 8 + port, seq=port % 4, code=MODIFIED,
                         hop=1 + port % 7)
    for port in range(PORTS):
        unit.remote_item(60, port, KIND_CRESP, OWN_LIMIT - port, seq=1, code=SHARED, hop=0)
    unit.remote_item(80, 3, KIND_CRESP, traffic.remote_tags.take(), seq=2, code=SHARED, hop=1)
    finish(unit)
    unit.step("WAIT", arg=40)
    check_counters(unit)
    unit.apb_write(port_ctrl(2), ctrl())
    unit.apb_write(ADDR_STRAY_COUNT, 0)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)

    # Every flit of every port carries a command, an unawaited partial
    # response and a combined response with an own tag, 24 strays a cycle
    # for 24 cycles, and every one of them must be counted.
    unit.next_phase()
    for port in range(PORTS):
        for k in range(24):
            tag = OWN_BASE + 16 + k
            unit.remote_item(4, port, KIND_CMD, tag, seq=k % 4, code=READ_SHARED, hop=1, addr=traffic.address())
            unit.remote_item(4, port, KIND_PRESP, tag, seq=k % 4, code=NULL, stray=True)
            unit.remote_item(4, port, KIND_CRESP, tag, seq=k % 4, code=SHARED, hop=1)
    finish(unit)
    unit.step("WAIT", arg=40)
    check_counters(unit)

    # The same for 2,800 cycles, 67,200 strays, stops the count at 0xFFFF.
    # After a clear a single stray counts one.
    unit.next_phase()
    unit.stray_flood(2800)
    finish(unit)
    unit.step("WAIT", arg=40)
    check_counters(unit)
    unit.apb_write(ADDR_STRAY_COUNT, 0)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    check_counters(unit)

    unit.next_phase()
    unit.remote_item(4, 5, KIND_CRESP, OWN_BASE + 1, seq=0, code=NULL, hop=2)
    finish(unit)
    unit.step("WAIT", arg=40)
    check_counters(unit)
    return unit


def run_drain():
    """A port disabled while a line or a combined response is on it reports IDLE only once drained."""
    unit = Unit("drain", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 7)
    bring_up(unit)

    # line for an own read still to arrive on port 2 when it is disabled
    unit.next_phase()
    traffic.own_read(4, line_port=2, line_delay=400)
    unit.step("WAIT", arg=80)
    disable_flushed(unit, 2)
    unit.apb_read(port_status(2), 0, IDLE)
    unit.step("IDLE_DRAINED", port=2, arg=100)
    finish(unit)
    unit.apb_write(port_ctrl(2), ctrl())

    # line held in port 5's transmit path by a stopped lclk when it is disabled
    switch_mode(unit, 5, 1)
    unit.next_phase()
    traffic.remote(4, 5, line="pass", line_port=6, presp_gap=8, cresp_gap=None)
    unit.step("WAIT", arg=22)
    unit.step("LCLK", port=5, data=0)
    disable_flushed(unit, 5, mode=1)
    unit.step("WAIT", arg=100)
    unit.apb_read(port_status(5), 0, IDLE)
    unit.step("LCLK", port=5, data=1)
    unit.step("IDLE_DRAINED", port=5, arg=100)
    finish(unit)

    # Combined response held in port 5's transmit path. Port 5 answers
    # early, lclk5 stops, port 1 answers last, and the merge sends the
    # combined response towards port 5 before the port is disabled.
    unit.apb_write(port_ctrl(5), ctrl(mode=1))
    unit.next_phase()
    presp = [NULL] * PORTS
    presp[5] = SHARED
    unit.own_command(4, traffic.own_tags.take(), READ_EXCL, traffic.address(), presp, lresp=NULL,
                     slow_port=1, slow_extra=60)
    unit.step("WAIT", arg=40)
    unit.step("LCLK", port=5, data=0)
    unit.step("WAIT", arg=100)
    unit.apb_write(port_ctrl(5), ctrl(enable=0, mode=1))
    unit.apb_read(port_status(5), 0, IDLE)
    unit.step("LCLK", port=5, data=1)
    unit.step("IDLE_DRAINED", port=5, arg=100)
    finish(unit)
    switch_mode(unit, 5, 0)

    # A line held in a port's transmit path as above, then the switch back
    # to fabric mode. The transmit buffer holds only beats of that line at
    # the switch, and none of them may be sent again. Its pointers are
    # cleared at the switch, so the line is sent on two ports whose write
    # pointers then stand at different places.
    for port, hold in ((0, 22), (3, 31)):
        switch_mode(unit, port, 1)
        unit.next_phase()
        traffic.remote(4, port, line="pass", line_port=port + 1, presp_gap=8, cresp_gap=None)
        unit.step("WAIT", arg=hold)
        unit.step("LCLK", port=port, data=0)
        disable_flushed(unit, port, mode=1)
        unit.step("WAIT", arg=100)
        unit.apb_read(port_status(port), 0, IDLE)
        unit.step("LCLK", port=port, data=1)
        unit.step("IDLE_DRAINED", port=port, arg=100)
        finish(unit)
        switch_mode(unit, port, 0)
    return unit


def run_burst():
    """Issue limiter, allocation queue, packed link slots and the forwarded cresp queue."""
    unit = Unit("burst", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 8)
    bring_up(unit, gap=4, burst=4)

    # a burst of local commands: four at once, then one per ISSUE_GAP
    unit.next_phase()
    for k in range(12):
        traffic.own_plain(4)
    finish(unit)

    # Sixteen slow commands fill the issue-order queue. Passing responses
    # of MODIFIED on every port then leave each of them as it was.
    unit.next_phase()
    for k in range(16):
        traffic.own_plain(4, delay=80)
    for port in range(PORTS):
        tag = traffic.remote_tags.take()
        unit.remote_item(40, port, KIND_CMD, tag, seq=1, code=READ_SHARED, hop=0, addr=traffic.address(),
                         lresp=NULL)
        unit.remote_item(64, port, KIND_PRESP, tag, seq=1, code=MODIFIED)
    finish(unit)

    # DR-8: own combined responses meet forwarded ones on port 4, then on
    # every other port. A forwarded response arrives in every cycle and
    # waits behind each own one, so the queue takes pushes with a backlog.
    for port in (3, 0, 1, 2, 4, 5, 6, 7):
        unit.next_phase()
        for k in range(8):
            tag = 0x80 + k if port == 3 else traffic.remote_tags.take()
            traffic.own_plain(40 + 2 * k, delay=6)
            unit.remote_item(20 + 2 * k, port, KIND_CMD, tag, seq=1, code=READ_SHARED, hop=0, addr=k,
                             lresp=NULL)
            unit.remote_item(40 + 2 * k, port, KIND_PRESP, tag, seq=1, code=NULL)
            unit.remote_item(60 + k, port, KIND_CRESP, tag, seq=1, code=k % 3, hop=1 + k % 3)
        finish(unit)

    # Far sockets past the B <= 6 rule: eight commands in one cycle, then one
    # on each of the next two, fill the allocation queue without overflow.
    # The passing responses are RETRY, so a dropped snoop changes no output.
    def far_burst(offset, may_drop, trail=2):
        for when, port in [(offset, p) for p in range(PORTS)] + [(offset + 1 + k, k) for k in range(trail)]:
            tag = traffic.remote_tags.take()
            unit.remote_item(when, port, KIND_CMD, tag, seq=1, code=READ_SHARED, hop=0,
                             addr=traffic.address(), lresp=NULL, may_drop=may_drop)
            unit.remote_item(when + 24, port, KIND_PRESP, tag, seq=1, code=RETRY)

    unit.apb_write(ADDR_ISSUE, 1 | 4 << 8)
    unit.apb_read(ADDR_ISSUE, 2 | 4 << 8, 0x7FF)
    unit.next_phase()
    far_burst(40, False)
    finish(unit)
    unit.apb_read(ADDR_IRQ_STATUS, 0, 1 << 8)

    # Five trailing commands hold the allocation queue full for five cycles.
    # A local command offered then must wait for room, or it would take
    # the entry of a far command.
    unit.next_phase()
    far_burst(40, False, trail=5)
    traffic.own_plain(FULL_QUEUE_OFFSET)
    finish(unit)
    unit.apb_read(ADDR_IRQ_STATUS, 0, 1 << 8)

    # The same burst while the ring-stop offers a local command every cycle.
    # ISSUE_GAP 2 admits one every other cycle, and that one takes the entry
    # that the queue frees, so exactly one far command is lost.
    unit.next_phase()
    for k in range(12):
        traffic.own_plain(30)
    far_burst(40, True)
    finish(unit)
    unit.step("SNOOPS_DROPPED", data=1)
    unit.apb_read(ADDR_IRQ_STATUS, 1 << 8, 1 << 8)
    unit.apb_write(ADDR_IRQ_STATUS, 1 << 8)
    unit.apb_write(ADDR_ISSUE, 4 | 4 << 8)

    # A ring-stop that stalls its snoop channel holds snoops back in the
    # PCT, which then reads their address and op from its low half. The
    # passing responses come late enough for every delayed local response.
    unit.step("RING_STALL", data=60)
    unit.step("SNOOP_CHECK", arg=SNOOP_LATENCY)
    unit.next_phase()
    for k in range(4):
        for port in range(PORTS):
            traffic.remote(40 * k, port, presp_gap=160, cresp_gap=None)
    finish(unit)
    unit.step("SNOOP_CHECK")

    # Own reads whose lines leave on the read-data channel while the
    # ring-stop stalls it: a beat offered and not taken is offered again,
    # and the beat behind it waits.
    unit.next_phase()
    for k in range(4):
        for port in range(PORTS):
            traffic.own_read(12 * k + port, line_port=port)
    finish(unit)
    unit.step("RING_STALL", data=0)

    # link-mode crossings bunch commands on the allocation queue (DR-9)
    for port in range(PORTS):
        switch_mode(unit, port, 1)
    unit.next_phase()
    for k in range(6):
        for port in range(PORTS):
            traffic.remote(20 * k, port, presp_gap=12, cresp_gap=14)
        traffic.own_plain(20 * k + 3)
    finish(unit)
    for port in range(PORTS):
        switch_mode(unit, port, 0)
    check_counters(unit)
    slot_queue_overflow(unit, traffic)
    snoop_drain(unit, traffic)
    reader_streams(unit, traffic)
    issue_burst_lowered(unit, traffic)
    line_buffer_load(unit, traffic)
    check_counters(unit)

    # A third snoop allocated while the output stage still holds the two
    # that waited through the stall.
    snoop_stall(unit, traffic, [(2, [(cycle, 3)]) for cycle in range(28, 23, -1)])
    snoop_stall_traffic(unit, traffic)
    line_buffer_load(unit, traffic, shuffled=True)
    check_counters(unit)

    # Snoops allocated in the cycle after the last waiting snoop is read
    # from the PCT.
    snoop_stall(unit, traffic, [(6, [(30, 6)]), (6, [(30, 6), (31, 7)]), (6, [(27, 6)]),
                                (6, [(26, 6), (27, 7)]), (3, [(26, 6), (27, 7)]), (3, [(27, 6), (28, 7)])])

    snoop_backlog(unit, traffic)

    # Snoops that wait through a stall while remote commands are allocated
    # in the cycles of their reads, three in a row near the rise or one
    # every other cycle from just before it, on ports 6 upwards in turn.
    cycles = [[27, 28, 29], [28, 29, 30], list(range(26, 42, 2)), list(range(27, 43, 2))]
    variants = [(6, [(cycle, (6 + k) % PORTS) for k, cycle in enumerate(late)]) for late in cycles]
    snoop_stall(unit, traffic, variants)
    snoop_stall_allocation_run(unit, traffic)
    snoop_backlog_runs(unit, traffic)
    check_counters(unit)

    for seed in LOAD_SEEDS:
        balanced_line_load(unit, traffic, seed)
    unit.step("LB_LOWEST")
    check_counters(unit)
    return unit


def run_tagreuse():
    """Late answers for an earlier use of a tag are dropped by issue number and generation."""
    unit = Unit("tagreuse", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 9)
    bring_up(unit)
    unit.step("TRAFFIC", port=0xFF, data=0)

    # same tag four times in a row; each use sees its own answers
    unit.next_phase()
    for k in range(5):
        unit.own_command(4 + 80 * k, 0x05, READ_SHARED, 0x1000 + k,
                         [traffic.random.choice([NULL, SHARED]) for _ in range(PORTS)], lresp=SHARED)
    finish(unit)

    # an answer with the previous use's issue number is stray
    unit.next_phase()
    unit.own_command(4, 0x05, READ_SHARED, 0x2000, [SHARED] * PORTS, lresp=NULL, delay=30)
    unit.remote_item(14, 2, KIND_PRESP, 0x05, code=RETRY, own_seq=True, seq_delta=3, stray=True)
    finish(unit)

    # own local response after the merge: RETRY, then dropped and counted
    unit.next_phase()
    unit.own_command(4, 0x06, READ_SHARED, 0x3000, [NULL] * PORTS, lresp=SHARED, lresp_delay=200,
                     late_lresp=True)
    unit.own_command(300, 0x06, READ_SHARED, 0x3001, [NULL] * PORTS, lresp=SHARED)
    finish(unit)
    check_counters(unit, late=1, irq=1 << 10)

    # X on tag 07 loses port 2 to a CRC error before port 2 answers, and
    # merges RETRY. Software clears the error and reuses the tag for Y.
    unit.next_phase()
    unit.own_command(4, 0x07, READ_SHARED, 0x4000, [NULL] * PORTS, lresp=NULL, silent=1 << 2)
    unit.remote_item(20, 2, KIND_PRESP, traffic.remote_tags.take(), seq=0, code=NULL, corrupt=True)
    unit.step("WAIT", arg=100)
    unit.port_error(2)
    unit.apb_read(port_status(2), ERROR, ERROR)
    finish(unit)
    unit.apb_write(port_ctrl(2), ctrl(clear=1))
    unit.apb_poll(port_status(2), 0, ERROR)

    # X's answer (issue number of X) reaches port 2 after Y is sent: stray.
    # Y waits for its own answer, MODIFIED with the line from port 2.
    unit.next_phase()
    presp = [NULL] * PORTS
    presp[2] = MODIFIED
    unit.own_command(4, 0x07, READ_SHARED, 0x4000, presp, lresp=NULL, delay=40, line_port=2,
                     line_id=unit.new_line())
    unit.remote_item(20, 2, KIND_PRESP, 0x07, code=NULL, own_seq=True, seq_delta=3, stray=True)
    finish(unit)
    check_counters(unit, late=1, irq=(1 << 2) | (1 << 10))

    # Tags A7 and A8 are taken in turn, and each keeps its own issue number.
    # After the second use of A8 the high bits of the two differ.
    unit.apb_write(ADDR_OWN_TAGS, 0xA0 | 0xAF << 8)
    unit.next_phase()
    for k, tag in enumerate([0xA7, 0xA8, 0xA8, 0xA7, 0xA8, 0xA7]):
        unit.own_command(4 + 60 * k, tag, READ_SHARED, 0x5000 + k, [NULL] * PORTS, lresp=NULL)
    finish(unit)

    # Tag 00 is remote while the own range is moved. Its first command
    # takes a line to port 3 and closes it there. A second command fails
    # CRC on port 2, so its line finds the tag closed and is dropped. The
    # empty allocation queue shows tag 00 at its head, so the line checks
    # that nothing but an allocation opens a tag.
    unit.next_phase()
    traffic.remote(4, 3, tag=0x00, line="pass", line_port=5, presp_gap=30, cresp_gap=None)
    finish(unit)
    unit.next_phase()
    unit.remote_item(4, 2, KIND_CMD, 0x00, seq=1, code=READ_SHARED, hop=0, addr=traffic.address(),
                     corrupt=True)
    unit.remote_item(20, 6, KIND_LINE, 0x00, line_id=unit.new_line())
    unit.step("WAIT", arg=200)
    unit.port_error(2)
    unit.apb_read(port_status(2), ERROR, ERROR)
    unit.apb_write(port_ctrl(2), ctrl(clear=1))
    unit.apb_poll(port_status(2), 0, ERROR)
    finish(unit)
    unit.apb_write(ADDR_IRQ_STATUS, 0x1FFF)
    unit.apb_write(ADDR_OWN_TAGS, OWN_BASE | OWN_LIMIT << 8)

    upgrade_opens_no_line(unit, traffic)
    ring_line_order(unit, traffic)
    ring_writer_rate(unit, traffic)

    # The load's draws restart from seed 6, so that it does not rest on the
    # phases before it. Its lines bunch at the line lookup queue more than
    # those of most seeds.
    traffic.random.seed(6)
    port_to_port_load(unit, traffic)
    lookup_burst(unit, traffic)
    lines_after_lookup(unit, traffic)
    for seed in LOAD_SEEDS:
        rated_line_load(unit, traffic, seed)
    unit.step("LB_LOWEST")
    check_counters(unit, late=1)
    return unit


def run_clockstart():
    """Power-up with lclk stopped, lclk stopping before a switch back, link switches waiting for lclk,
    a power-on clear of one port in link mode, and IDLE in link mode with lclk at 1.25 ns."""
    unit = Unit("clockstart", OWN_BASE, OWN_LIMIT)
    traffic = Traffic(unit, 10)
    for port in range(PORTS):
        unit.step("LCLK", port=port, data=0)
    release_resets(unit)
    configure(unit)
    unit.next_phase()
    steady_traffic(unit, traffic, 200)
    finish(unit)
    for port in range(PORTS):
        unit.step("LCLK", port=port, data=1)

    # port 6 to link mode, then its lclk stops before the switch back
    switch_mode(unit, 6, 1)
    unit.next_phase()
    traffic.own_read(4, line_port=6)
    finish(unit)
    disable_flushed(unit, 6, mode=1)
    unit.apb_poll(port_status(6), IDLE, IDLE)
    unit.step("LCLK", port=6, data=0)
    unit.apb_write(port_ctrl(6), ctrl(enable=0, mode=0))
    unit.port_reset(6)
    unit.apb_poll(port_status(6), 0, LINK_MODE | SWITCHING | IN_RESET)
    unit.step("PARTNER_MODE", port=6, data=0)
    unit.port_reset(6, False)
    unit.apb_write(port_ctrl(6), ctrl())
    unit.next_phase()
    steady_traffic(unit, traffic, 200)
    finish(unit)
    unit.step("LCLK", port=6, data=1)

    # A switch to link mode with lclk stopped waits in SWITCHING, and a
    # switch back to fabric mode then completes without lclk.
    for port in (0, 5):
        disable_flushed(unit, port)
        unit.apb_poll(port_status(port), IDLE, IDLE)
        unit.step("LCLK", port=port, data=0)
        unit.step("WAIT", arg=40)
        unit.apb_write(port_ctrl(port), ctrl(enable=0, mode=1))
        unit.port_reset(port)
        unit.step("WAIT", arg=200)
        unit.apb_read(port_status(port), SWITCHING | IN_RESET, LINK_MODE | SWITCHING | IN_RESET)
        unit.apb_write(port_ctrl(port), ctrl(enable=0, mode=0))
        unit.step("WAIT", arg=100)
        unit.apb_read(port_status(port), 0, LINK_MODE | SWITCHING | IN_RESET)
        unit.port_reset(port, False)
        unit.step("LCLK", port=port, data=1)
        unit.apb_write(port_ctrl(port), ctrl())

    # A switch to link mode waiting on a stopped lclk completes once lclk
    # runs. lclk4 restarts at 1.25 ns, so four lclk edges fall in every
    # five fclk cycles. The second restart comes five fclk cycles later in
    # the same lclk phase, so the two see the edges on fclk cycles of
    # opposite parity, and each must end the hold after eight edges.
    disable_flushed(unit, 4)
    unit.apb_poll(port_status(4), IDLE, IDLE)
    unit.step("LCLK_PERIOD", port=4, data=1250)
    for delay in (2, 7):
        unit.step("LCLK", port=4, data=0)
        unit.step("WAIT", arg=40)
        unit.apb_write(port_ctrl(4), ctrl(enable=0, mode=1))
        unit.port_reset(4)
        unit.step("WAIT", arg=200)
        unit.apb_read(port_status(4), SWITCHING | IN_RESET, LINK_MODE | SWITCHING | IN_RESET)
        unit.step("WAIT", arg=delay)
        unit.step("LCLK", port=4, data=1)
        unit.step("WAIT", arg=200)
        unit.apb_read(port_status(4), LINK_MODE, LINK_MODE | SWITCHING | IN_RESET)
        unit.step("PARTNER_MODE", port=4, data=1)
        unit.apb_write(port_ctrl(4), ctrl(enable=0, mode=0))
        unit.apb_poll(port_status(4), 0, LINK_MODE | SWITCHING | IN_RESET)
        unit.step("PARTNER_MODE", port=4, data=0)
    unit.step("LCLK_PERIOD", port=4, data=0)
    unit.port_reset(4, False)
    unit.apb_write(port_ctrl(4), ctrl())

    # Power-on clear of port 5 in link mode with lclk5 stopped. The mux and
    # its select clear to fclk, so no switch back runs, and the port works
    # on fclk while lclk5 stays stopped.
    switch_mode(unit, 5, 1)
    unit.next_phase()
    traffic.own_read(4, line_port=5)
    finish(unit)
    disable_flushed(unit, 5, mode=1)
    unit.apb_poll(port_status(5), IDLE, IDLE)
    unit.step("LCLK", port=5, data=0)
    unit.step("WAIT", arg=40)
    unit.step("TOLERATE", data=1)
    unit.step("LINK_RESET", port=5, data=0)
    unit.step("FABRIC_RESET", data=0)
    unit.fabric_reset()
    unit.port_reset(5)
    unit.step("WAIT", arg=40)
    unit.step("FABRIC_RESET", data=1)
    unit.step("PARTNER_MODE", port=5, data=0)
    unit.step("WAIT", arg=100)
    unit.apb_read(port_status(5), IN_RESET, LINK_MODE | SWITCHING | IN_RESET)
    unit.step("LINK_RESET", port=5, data=1)
    unit.apb_poll(port_status(5), 0, LINK_MODE | SWITCHING | IN_RESET)
    unit.step("FORGET")
    unit.step("TOLERATE", data=0)
    unit.port_reset(5, False)
    configure(unit)
    unit.next_phase()
    steady_traffic(unit, traffic, 100)
    finish(unit)
    unit.step("LCLK", port=5, data=1)

    unit.next_phase()
    steady_traffic(unit, traffic, 100)
    finish(unit)
    switch_lclk_stops_again(unit)
    unit.next_phase()
    steady_traffic(unit, traffic, 100)
    finish(unit)
    idle_fast_lclk(unit, traffic)
    unit.step("MUX_FIGURE", data=0)
    return unit


RUNS = dict(workload=run_workload, linkrate=run_linkrate, modeswitch=run_modeswitch,
            resets=run_resets, errors=run_errors, portdrop=run_portdrop, faults=run_faults, drain=run_drain,
            burst=run_burst, tagreuse=run_tagreuse, clockstart=run_clockstart, apb=run_apb)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()

    self_test()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        unit = RUNS[name]()
        expected = unit.write(args.out, GENERATOR)
        print(f"{name}: {len(unit.script)} steps, {len(unit.own)} own, {len(unit.remote)} remote, "
              f"{len(expected['forwards'])} forwarded, {len(expected['rdata']) + len(expected['txlines'])} lines")


if __name__ == "__main__":
    main()
