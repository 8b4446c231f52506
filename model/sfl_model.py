# ----------------------------------------------------------------------------
# sfl_model.py                                Causeway-SFL reference model
# ----------------------------------------------------------------------------
"""Transaction-level model of sfl_top and the case files for its testbench."""

import os
from dataclasses import dataclass, field

# ============================================================================
# Flit layout and response codes
# ============================================================================

CMD_VALID, CMD_TAG, CMD_SEQ, CMD_OP, CMD_HOP, CMD_ADDR = 0, 1, 9, 11, 14, 17
PRESP_VALID, PRESP_TAG, PRESP_SEQ, PRESP_RESP = 53, 54, 62, 64
CRESP_VALID, CRESP_TAG, CRESP_SEQ, CRESP_RESP, CRESP_HOP = 67, 68, 76, 78, 81
DATA_VALID, DATA_TAG, DATA_BEAT, DATA_WORD = 84, 85, 93, 96
CRC_LSB = 224

NULL, SHARED, MODIFIED, RETRY = 0, 1, 2, 3
READ_SHARED, READ_EXCL, UPGRADE, CASTOUT = 0, 1, 2, 3

LRESP_NORMAL, LRESP_WRONG_GEN, LRESP_NONE = 0, 1, 2

PORTS = 8

# APB register map
ADDR_ID          = 0x000
ADDR_OWN_TAGS    = 0x004
ADDR_TIMEOUT     = 0x008
ADDR_ISSUE       = 0x00C
ADDR_IRQ_STATUS  = 0x010
ADDR_IRQ_ENABLE  = 0x014
ADDR_STRAY_COUNT = 0x018
ADDR_LATE_COUNT  = 0x01C
ID_VALUE         = 0x53464C01


def port_ctrl(port):
    return 0x020 + 4 * port


def port_status(port):
    return 0x040 + 4 * port


def merge(*codes):
    """Combine response codes: RETRY > MODIFIED > SHARED > NULL, reserved as RETRY."""
    result = NULL
    for code in codes:
        code = RETRY if code > RETRY else code
        result = max(result, code)
    return result


def crc32(body):
    """CRC-32 of a 224-bit flit body, polynomial 0x04C11DB7, bit 223 first."""
    crc = 0xFFFFFFFF
    for bit in range(223, -1, -1):
        feedback = ((crc >> 31) ^ (body >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


def mix32(value):
    x = value & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def beat_data(line_id, beat):
    """128-bit contents of one beat, a hash of line number and beat index."""
    word = 0
    for k in range(4):
        word |= mix32((line_id << 16) | (beat << 8) | k) << (32 * k)
    return word


def self_test():
    """CRC against zlib's reflected CRC-32 (the same polynomial, bits mirrored)."""
    import zlib

    def mirror(value, bits):
        return int(f"{value:0{bits}b}"[::-1], 2)

    for seed in range(4):
        body = mix32(seed) << 192 | mix32(seed + 9) << 64 | mix32(seed + 5)
        data = body.to_bytes(28, "big")
        reference = mirror(zlib.crc32(bytes(mirror(b, 8) for b in data)), 32)
        if crc32(body) != reference:
            raise AssertionError(f"crc32 differs from zlib for seed {seed}")
    if merge(NULL, SHARED, MODIFIED) != MODIFIED or merge(SHARED, 5) != RETRY:
        raise AssertionError("merge order")


# ============================================================================
# Scenario items
# ============================================================================

@dataclass
class PortState:
    enabled: bool = False
    mode: int = 0
    hops: int = 0
    flushed: bool = False
    error: bool = False
    reset: bool = False

    @property
    def up(self):
        return self.enabled and not self.error and not self.reset


@dataclass
class OwnCommand:
    phase: int
    offset: int
    tag: int
    op: int
    addr: int
    presp: list
    lresp: int = NULL
    lresp_delay: int = 2
    lresp_mode: int = LRESP_NORMAL
    silent: int = 0
    delay: int = 4
    slow_port: int = 15
    slow_extra: int = 0
    line_port: int = 15
    line_id: int = 0
    line_delay: int = 2
    dropped: bool = False
    late_lresp: bool = False
    exact: bool = True
    down_at_merge: int = 0
    error_port: int = 15
    error_gap: int = 0
    ports: list = field(default_factory=list)


@dataclass
class RemoteItem:
    phase: int
    offset: int
    port: int
    kind: int
    tag: int
    seq: int = 0
    code: int = 0
    hop: int = 0
    addr: int = 0
    line_id: int = 0
    lresp: int = NULL
    lresp_delay: int = 2
    lresp_mode: int = LRESP_NORMAL
    corrupt: bool = False
    corrupt_beat: int = -1
    own_seq: bool = False
    seq_delta: int = 0
    late: bool = False
    lost: bool = False
    invalid: bool = False
    order: int = 0
    spaced: bool = False
    own_tag: bool = False
    may_drop: bool = False
    stray: bool = False
    index: int = 0
    ports: list = field(default_factory=list)


KIND_CMD, KIND_PRESP, KIND_CRESP, KIND_LINE = 0, 1, 2, 3

# script ops, as the testbench decodes them
OP = dict(END=0x00, WAIT=0x01, APB_WRITE=0x02, APB_READ=0x03, APB_POLL=0x04, PHASE=0x05,
          FABRIC_RESET=0x06, LINK_RESET=0x07, APB_RESET=0x08, LCLK=0x09, PARTNER_MODE=0x0A,
          TRAFFIC=0x0B, WINDOW=0x0D, DRAIN=0x0E, APB_SLVERR=0x0F, RING_STALL=0x10,
          MUX_FIGURE=0x11, PHASE_ARM=0x12, TOLERATE=0x13, FORGET=0x14, IDLE_DRAINED=0x15,
          IRQ=0x16, SNOOPS_DROPPED=0x17, SCAN_MODE=0x18, LCLK_PERIOD=0x19, FLOOD=0x1A,
          APB_ABANDON=0x1B, STREAM=0x1C, SNOOP_HOLD=0x1D, ISSUE_CHECK=0x1E, WDATA_CHECK=0x1F,
          SNOOP_CHECK=0x20, LB_LOWEST=0x21)

# stream targets beyond the ports
STREAM_RDATA, STREAM_SNOOP = 8, 9

# A table longer than CASE_PART_ROWS entries continues in files
# <run>.<table>.part<k>.hex, each starting at its own address, so that no
# case file grows past about 2 MB. The bench has the same constant.
CASE_PART_ROWS = 32768

# table sizes of the bench, entry 0 holding the count
BENCH_ENTRIES = dict(script=1024, own=8192, exp_own=8192, remote=131072, exp_fwd=131072, exp_snp=65536,
                     exp_cresp=65536, exp_rdata=65536, exp_txline=65536)


# ============================================================================
# Unit model
# ============================================================================

class Unit:
    """Outcome of a scenario at the unit's ports, transaction by transaction.

    The scenario is built phase by phase. Port states recorded with a phase
    decide who is sent an own command and whether its combined response is
    forced to RETRY. Cycle timing is left to the scenario, which spaces its
    items so that the outcome does not depend on it. Where a port goes down
    between the issue of a command and its merge and is still down at the
    merge, whether disabled, in reset or in the error state, the scenario
    names the port in down_at_merge. A command may instead name an
    error_port, whose far end sends a failing flit error_gap cycles after
    the last answer, and the port is then down at the merge unless the gap
    is positive.
    """

    def __init__(self, name, own_base, own_limit):
        self.name = name
        self.own_base = own_base
        self.own_limit = own_limit
        self.ports = [PortState() for _ in range(PORTS)]
        self.phase = 0
        self.phase_ports = {0: self.snapshot()}
        self.script = []
        self.own = []
        self.remote = []
        self.line_count = 0
        self.stray_count = 0
        self.stray_interrupt = False

    # ------------------------------------------------------------------
    # scenario building
    # ------------------------------------------------------------------

    def snapshot(self):
        return [PortState(**vars(p)) for p in self.ports]

    def is_own(self, tag):
        return self.own_base <= tag <= self.own_limit

    def step(self, op, port=0, arg=0, data=0, mask=0xFFFFFFFF):
        self.script.append((OP[op], port, arg, data, mask))

    def new_line(self):
        self.line_count += 1
        return self.line_count

    def next_phase(self):
        self.phase += 1
        self.phase_ports[self.phase] = self.snapshot()
        self.step("PHASE", arg=self.phase)
        return self.phase

    def apb_write(self, addr, data):
        self.step("APB_WRITE", arg=addr, data=data)
        if ADDR_OWN_TAGS == addr:
            self.own_base, self.own_limit = data & 0xFF, (data >> 8) & 0xFF
        if ADDR_STRAY_COUNT == addr:
            self.stray_count = 0
        if ADDR_IRQ_STATUS == addr and data >> 9 & 1:
            self.stray_interrupt = False
        if 0x020 <= addr < 0x040:
            port = (addr - 0x020) // 4
            state = self.ports[port]
            disabling = state.enabled and not data & 1
            state.enabled = bool(data & 1)
            state.mode = (data >> 1) & 1
            state.flushed = bool(data & 4) and not disabling
            state.hops = (data >> 4) & 7
            if data & 0x100:
                state.error = False

    def apb_read(self, addr, data, mask=0xFFFFFFFF):
        self.step("APB_READ", arg=addr, data=data, mask=mask)

    def apb_poll(self, addr, data, mask):
        self.step("APB_POLL", arg=addr, data=data, mask=mask)

    def fabric_reset(self):
        """Registers return to their reset values: every port disabled."""
        self.ports = [PortState() for _ in range(PORTS)]
        self.own_base, self.own_limit = 0, 0
        self.stray_count = 0
        self.stray_interrupt = False

    def port_error(self, port, error=True):
        """Error state: the port leaves every awaited set and FLUSHED clears."""
        self.ports[port].error = error
        if error:
            self.ports[port].flushed = False

    def port_reset(self, port, reset=True):
        """Link reset or mode change: as an error, and lines on the port are abandoned."""
        self.ports[port].reset = reset
        if reset:
            self.ports[port].flushed = False

    def own_command(self, offset, tag, op, addr, presp, **options):
        command = OwnCommand(self.phase, offset, tag, op, addr, list(presp), **options)
        self.own.append(command)
        return command

    def remote_item(self, offset, port, kind, tag, **options):
        item = RemoteItem(self.phase, offset, port, kind, tag, **options)
        item.own_tag = self.is_own(tag)
        self.remote.append(item)
        if (kind in (KIND_CMD, KIND_CRESP) and item.own_tag) or (kind == KIND_PRESP and item.stray):
            self.count_stray(item)
        return item

    def count_stray(self, item):
        """One stray into STRAY_COUNT and IRQ_STATUS bit 9.

        A port's receiver reports slots whether the port is enabled or not,
        and hides them only in reset, in the error state or on a failing
        flit. The model does not follow the awaited sets, so the scenario
        marks each partial response that it sends to fail the tag and seq
        check.
        """
        source = self.phase_ports[item.phase][item.port]
        if source.reset or source.error or item.corrupt or item.lost or item.invalid:
            return
        self.add_strays(1)

    def add_strays(self, count):
        self.stray_count = min(self.stray_count + count, 0xFFFF)
        self.stray_interrupt = True

    def stray_flood(self, cycles):
        """Every far end sends an own-tag command, partial response and combined response each cycle."""
        if any(port.reset or port.error for port in self.ports) or self.own_base > self.own_limit:
            raise ValueError(f"{self.name}: a stray flood needs every port out of reset and error")
        self.step("FLOOD", port=0xFF, arg=cycles)
        self.add_strays(3 * PORTS * cycles)

    # ------------------------------------------------------------------
    # expected outcome
    # ------------------------------------------------------------------

    def expect(self):
        own_rows = []
        for command in self.own:
            ports = self.phase_ports[command.phase]
            sent = 0
            forced = False
            codes = []
            lost = command.down_at_merge
            if command.error_port < PORTS and command.error_gap <= 0:
                lost |= 1 << command.error_port

            # A port that is down at the merge, in the error state as well,
            # merges RETRY even when it answered, and is not sent the
            # combined response. A silent port is down there too, because
            # only its drop ends the wait for it.
            for p, state in enumerate(ports):
                if state.up:
                    sent |= 1 << p
                    silent = command.silent | lost
                    codes.append(RETRY if silent >> p & 1 else command.presp[p])
                elif not state.flushed:
                    forced = True
            if command.lresp_mode == LRESP_NORMAL and not command.late_lresp:
                codes.append(command.lresp)
            else:
                codes.append(RETRY)
            if forced:
                codes.append(RETRY)
            resp = merge(*codes)
            fabric = all(s.mode == 0 for s in ports)
            exact = (command.exact and fabric and command.silent == 0 and lost == 0
                     and not forced and command.lresp_mode == LRESP_NORMAL and not command.late_lresp)
            if command.dropped:
                sent = 0
            owed = sent & ~(command.silent | lost)
            own_rows.append(dict(tag=command.tag, resp=resp, exact=exact, sent=sent, owed=owed,
                                 dropped=command.dropped))

        forwards, snoops, cresps, rdata, txlines = [], [], [], [], []
        arrival = {}
        local = {}
        open_lines = set()
        ordered = sorted(self.remote, key=lambda item: (item.phase, item.offset))
        for number, item in enumerate(ordered, start=1):
            item.index = number
        self.remote = ordered

        for command in self.own:
            if command.line_port < PORTS and not command.dropped:
                rdata.append(dict(tag=command.tag, line=command.line_id, phase=command.phase))

        # A port in the error state still takes the line beats of flits that
        # pass CRC, so only a reset of the port or a failing flit loses a line.
        # A line whose tag has no open line (its command was never allocated,
        # or was an UPGRADE) is dropped at its lookup.
        for item in ordered:
            ports = self.phase_ports[item.phase]
            source = ports[item.port]
            after = (item.port + 1) % PORTS
            target = ports[after]
            if item.kind == KIND_LINE:
                heard = not source.reset and not item.corrupt and not item.lost and item.corrupt_beat < 0
            else:
                heard = source.up and not item.corrupt and not item.lost and not item.invalid
            passes = target.up
            exact = source.mode == 0 and target.mode == 0
            if not heard:
                continue
            if item.kind == KIND_CMD:
                if item.own_tag:
                    continue
                arrival[item.tag] = item.port
                if item.code == UPGRADE:
                    open_lines.discard(item.tag)
                else:
                    open_lines.add(item.tag)
                snoops.append(dict(tag=item.tag, op=item.code, addr=item.addr, phase=item.phase,
                                   may_drop=item.may_drop))
                local[item.tag] = item
                if item.hop > 0 and passes:
                    forwards.append(dict(port=after, kind=0, tag=item.tag, seq=item.seq, code=item.code,
                                         hop=item.hop - 1, addr=item.addr, source=item.index, exact=exact))
                if item.line_id:
                    open_lines.discard(item.tag)
                    txlines.append(dict(port=item.port, tag=item.tag, line=item.line_id, phase=item.phase))
            elif item.kind == KIND_PRESP:
                if item.own_tag:
                    continue
                command = local.get(item.tag)
                lresp = RETRY
                if command is not None and command.lresp_mode == LRESP_NORMAL and not command.late:
                    lresp = command.lresp
                if passes:
                    forwards.append(dict(port=after, kind=1, tag=item.tag, seq=item.seq,
                                         code=merge(item.code, lresp), hop=0, addr=0,
                                         source=item.index, exact=exact))
            elif item.kind == KIND_CRESP:
                if item.own_tag:
                    continue
                cresps.append(dict(tag=item.tag, resp=item.code, phase=item.phase))
                if item.hop > 0 and passes:
                    forwards.append(dict(port=after, kind=2, tag=item.tag, seq=item.seq, code=item.code,
                                         hop=item.hop - 1, addr=0, source=item.index, exact=False))
            else:
                if item.own_tag:
                    rdata.append(dict(tag=item.tag, line=item.line_id, phase=item.phase))
                elif item.tag in open_lines:
                    open_lines.discard(item.tag)
                    txlines.append(dict(port=arrival[item.tag], tag=item.tag, line=item.line_id, phase=item.phase))

        return dict(own=own_rows, forwards=forwards, snoops=snoops, cresps=cresps,
                    rdata=rdata, txlines=txlines)

    # ------------------------------------------------------------------
    # case files
    # ------------------------------------------------------------------

    def write(self, folder, generator):
        self.step("END")
        expected = self.expect()
        banner = f"// Generated by {generator} from the reference model; do not edit"

        def emit(suffix, width, rows):
            digits = (width + 3) // 4
            if len(rows) >= BENCH_ENTRIES[suffix]:
                raise ValueError(f"{self.name}: {len(rows)} entries do not fit the bench's table for {suffix}")
            if any(row >> width for row in rows):
                raise ValueError(f"{self.name}: a field overflows its place in {suffix}")
            entries = [len(rows)] + rows
            for part, first in enumerate(range(0, len(entries), CASE_PART_ROWS)):
                name = f"{self.name}.{suffix}.hex" if part == 0 else f"{self.name}.{suffix}.part{part}.hex"
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(banner + "\n")
                    if part > 0:
                        handle.write(f"@{first:x}\n")
                    for entry in entries[first:first + CASE_PART_ROWS]:
                        handle.write(f"{entry:0{digits}x}\n")

        script = [(op << 88) | (port << 80) | (arg << 64) | (data << 32) | mask
                  for op, port, arg, data, mask in self.script]
        emit("script", 96, script)

        def fits(value, bits):
            if not 0 <= value < 1 << bits:
                raise ValueError(f"{self.name}: {value} does not fit in {bits} bits")
            return value

        own = []
        for c in self.own:
            presp = 0
            for p in range(PORTS):
                presp |= c.presp[p] << (3 * p)
            own.append(c.phase | fits(c.offset, 16) << 8 | c.tag << 24 | c.op << 32 | c.addr << 35
                       | c.lresp << 71 | fits(c.lresp_delay, 12) << 74 | c.lresp_mode << 86 | presp << 88
                       | c.silent << 112 | fits(c.delay, 8) << 120 | c.slow_port << 128
                       | fits(c.slow_extra, 8) << 132 | c.line_port << 140 | c.line_id << 144
                       | fits(c.line_delay, 16) << 160 | c.error_port << 176 | (c.error_gap & 0xFF) << 180)
        emit("own", 192, own)

        rows = []
        for row in expected["own"]:
            rows.append(row["tag"] | row["resp"] << 8 | int(row["exact"]) << 11 | row["sent"] << 12
                        | int(row["dropped"]) << 28 | row["owed"] << 29)
        emit("exp_own", 40, rows)

        rows = []
        for i in self.remote:
            rows.append(i.phase | i.offset << 8 | i.port << 24 | i.kind << 27 | i.tag << 30 | i.seq << 38
                        | i.code << 40 | i.hop << 43 | i.addr << 46 | i.line_id << 82 | i.lresp << 98
                        | i.lresp_delay << 101 | i.lresp_mode << 113 | int(i.corrupt) << 115
                        | int(i.own_seq) << 116 | i.seq_delta << 117
                        | (1 << 119 | i.corrupt_beat << 120 if i.corrupt_beat >= 0 else 0)
                        | int(i.invalid) << 123 | i.order << 124 | int(i.spaced) << 127)
        emit("remote", 128, rows)

        rows = []
        for f in expected["forwards"]:
            rows.append(f["port"] | f["kind"] << 3 | f["tag"] << 5 | f["seq"] << 13 | f["code"] << 15
                        | f["hop"] << 18 | f["addr"] << 21 | fits(f["source"], 20) << 57 | int(f["exact"]) << 77)
        emit("exp_fwd", 96, rows)

        emit("exp_snp", 56, [s["tag"] | s["op"] << 8 | s["addr"] << 11 | s["phase"] << 47
                             | int(s["may_drop"]) << 55 for s in expected["snoops"]])
        emit("exp_cresp", 24, [c["tag"] | c["resp"] << 8 | c["phase"] << 16 for c in expected["cresps"]])
        emit("exp_rdata", 32, [r["tag"] | r["line"] << 8 | r["phase"] << 24 for r in expected["rdata"]])
        emit("exp_txline", 40, [t["port"] | t["tag"] << 3 | t["line"] << 11 | t["phase"] << 27
                                for t in expected["txlines"]])
        return expected
