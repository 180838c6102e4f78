"""SHUFFLE-TXS transaction-level model"""

import copy
from collections import Counter

try:
    import txs_arith as arith
except ImportError:
    from . import txs_arith as arith

NUM_SLICES = 6

ID_VALUE = 0x54585331

REGISTER_RESET = {offset: reset for offset, _, _, _, reset in arith.CONFIG_REGISTERS}
REGISTER_RESET[0x02C] = 0x11111111
REGISTER_WIDTH = {offset: width for offset, _, _, width, _ in arith.CONFIG_REGISTERS}
REGISTER_WIDTH[0x02C] = 32

ADDRESS = {
    "ID": 0x000,
    "STATUS": 0x004,
    "COMMIT": 0x008,
    "COMMITS": 0x00C,
    "MSS": 0x010,
    "INIT_CWND": 0x014,
    "CUBIC_C": 0x018,
    "CUBIC_BETA": 0x01C,
    "CUBIC_KF": 0x020,
    "PACING_GAIN": 0x024,
    "BURST": 0x028,
    "WRR": 0x02C,
    "ACKS": 0x100,
    "DOORBELLS": 0x104,
    "DESCS": 0x108,
    "DROPPED": 0x10C,
    "SHORTS": 0x110,
}


class TimingDependent(Exception):
    """The scenario has an outcome that depends on cycle timing."""


class Block:
    """State of the block between phases."""

    def __init__(self, num_slices=NUM_SLICES):
        self.num_slices = num_slices
        self.registers = dict(REGISTER_RESET)
        self.cfg = arith.cfg_from_registers(self.registers)
        self.connections = {}
        self.counters = Counter()
        self.commits = 0

    def cb(self, conn):
        return self.connections.get(conn, arith.closed_cb())

    # Registers

    def write(self, address, data):
        if address == ADDRESS["COMMIT"]:
            self.commit()
        elif address in REGISTER_WIDTH:
            self.registers[address] = data & ((1 << REGISTER_WIDTH[address]) - 1)

    def commit(self):
        self.cfg = arith.cfg_from_registers(self.registers)
        self.commits += 1

    def read(self, address):
        if address == ADDRESS["ID"]:
            return ID_VALUE
        if address == ADDRESS["STATUS"]:
            return 1 | (self.num_slices << 8)
        if address == ADDRESS["COMMITS"]:
            return self.commits & arith.MASK32
        if address in REGISTER_WIDTH:
            return self.registers[address]
        counters = {ADDRESS["ACKS"]: "acks", ADDRESS["DOORBELLS"]: "doorbells",
                    ADDRESS["DESCS"]: "descs", ADDRESS["DROPPED"]: "dropped"}
        if address in counters:
            return self.counters[counters[address]] & arith.MASK32
        if address == ADDRESS["SHORTS"] or 0x120 <= address < 0x140:
            raise TimingDependent("SHORTS and UPDATES depend on timing")
        return 0


class Phase:
    """Run the events of one phase to quiescence and return its descriptors.

    The phase is run twice: once with the ACKs of each connection merged and
    every event applied before any send, and once with each event applied
    alone and the block drained after it.  A scenario whose two runs differ
    depends on cycle timing and is refused.
    """

    def __init__(self, block, events):
        self.block = block
        self.events = events

    def run(self):
        merged_block = copy.deepcopy(self.block)
        merged = self._run_merged(merged_block)
        serial_block = copy.deepcopy(self.block)
        serial = self._run_serial(serial_block)
        if Counter(merged) != Counter(serial):
            raise TimingDependent(
                "phase outcome depends on event timing:\n  merged %s\n  serial %s"
                % (sorted(merged), sorted(serial)))
        for conn in set(merged_block.connections) | set(serial_block.connections):
            if merged_block.cb(conn) != serial_block.cb(conn):
                if _visible(merged_block.cb(conn)) != _visible(serial_block.cb(conn)):
                    raise TimingDependent("connection %d ends in different states" % conn)
        self.block.__dict__.update(serial_block.__dict__)
        return serial

    # Event application

    def _slice_present(self, block, conn):
        return (conn & 7) < block.num_slices

    def _apply(self, block, event, ack=None):
        kind, conn = event["kind"], event["conn"]
        if not self._slice_present(block, conn):
            block.counters["dropped"] += 1
            return
        cb = block.cb(conn)
        if kind == "ack":
            ack = ack or arith.ack_from_port(event)
            _check_ack(cb, ack, block.cfg)
            block.connections[conn] = arith.ack_update(cb, ack, 0, 0, block.cfg)
        else:
            block.connections[conn] = arith.doorbell_update(cb, event, 0, 0, block.cfg)

    def _count(self, block, event):
        block.counters["acks" if event["kind"] == "ack" else "doorbells"] += 1

    # Sending

    def _choose(self, block, conn):
        cb = block.cb(conn)
        if not arith.eligible(cb):
            return None
        cb, cand = arith.scan_hit(cb, 0, 0, block.cfg)
        block.connections[conn] = cb
        if cand is not None:
            cand["conn"] = conn
            cand["gate_edge"] = cand["edge"]
        return cand

    def _issue(self, block, cand, sent):
        issued, cmpl = arith.gate(cand, cand["gate_edge"])
        if issued:
            sent.append((cand["conn"], cand["seq"], issued))
            block.counters["descs"] += 1
        if cmpl["short"]:
            block.connections[cand["conn"]] = arith.rewind(block.cb(cand["conn"]), cmpl)

    def _drain(self, block, sent):
        for conn in sorted(block.connections):
            while True:
                cand = self._choose(block, conn)
                if cand is None:
                    break
                self._issue(block, cand, sent)

    # Runs

    def _run_merged(self, block):
        sent = []
        pending = {}
        for event in self.events:
            self._count(block, event)
            conn = event["conn"]
            if event["kind"] == "ack":
                ack = arith.ack_from_port(event)
                pending[conn] = arith.merge_acks(pending[conn], ack) if conn in pending else ack
                continue
            if conn in pending:
                self._apply(block, {"kind": "ack", "conn": conn}, pending.pop(conn))
            self._apply(block, event)
        for conn, ack in pending.items():
            self._apply(block, {"kind": "ack", "conn": conn}, ack)
        self._drain(block, sent)
        return sent

    def _run_serial(self, block):
        sent = []
        held = []
        for index, event in enumerate(self.events):
            self._count(block, event)
            self._apply(block, event)

            # Let the newest edge of this ACK reach candidates still in flight
            if event["kind"] == "ack":
                announced = (event["ack"] + 256 * event["rwnd"]) & arith.MASK32
                for cand in held:
                    if cand["conn"] == event["conn"]:
                        cand["gate_edge"] = announced

            following = self.events[index + 1] if index + 1 < len(self.events) else None
            for cand in held:
                self._issue(block, cand, sent)
            held = []

            # Hold one candidate per connection across a tight follower
            if following is not None and following.get("tight"):
                for conn in sorted(block.connections):
                    cand = self._choose(block, conn)
                    if cand is not None:
                        held.append(cand)
                continue
            self._drain(block, sent)
        for cand in held:
            self._issue(block, cand, sent)
        self._drain(block, sent)
        return sent


def _visible(cb):
    """Fields that decide future descriptors."""
    keys = ("state", "snd_una", "snd_nxt", "data_end", "edge", "cwnd", "ssthresh",
            "dupacks", "recover", "srtt")
    return tuple(cb[key] for key in keys)


def _check_ack(cb, ack, cfg):
    if cb["state"] == arith.CLOSED:
        return
    if ack["rtt"]:
        raise TimingDependent("RTT samples make pacing depend on timing")
    avoidance = cb["state"] == arith.OPEN and cb["cwnd"] >= cb["ssthresh"]
    if avoidance and cb["epoch"] and ack["acked"] >= 64 and not ack["rto"] and ack["dups"] == 0:
        raise TimingDependent("CUBIC growth depends on the cycle count")


class Model:
    """Block model driven by events, register accesses and quiescence."""

    def __init__(self, num_slices=NUM_SLICES):
        self.block = Block(num_slices)
        self.events = []
        self.phases = []

    def ack(self, conn, ack, acked=0, rwnd=0, dup=0, rto=0, rtt=0, tight=False):
        self.events.append({"kind": "ack", "conn": conn, "ack": ack & arith.MASK32,
                            "acked": acked, "rwnd": rwnd, "dup": dup, "rto": rto,
                            "rtt": rtt, "tight": tight})

    def doorbell(self, conn, op, value=0, rwnd=0, tight=False):
        self.events.append({"kind": "doorbell", "conn": conn, "op": op,
                            "value": value & arith.MASK32, "rwnd": rwnd, "tight": tight})

    def open(self, conn, isn, rwnd):
        self.doorbell(conn, arith.OP_OPEN, isn, rwnd)

    def append(self, conn, end, tight=False):
        self.doorbell(conn, arith.OP_APPEND, end, tight=tight)

    def close(self, conn):
        self.doorbell(conn, arith.OP_CLOSE)

    def write(self, address, data):
        if self.events:
            raise TimingDependent("register writes must fall between phases")
        self.block.write(address, data)

    def read(self, address):
        return self.block.read(address)

    def quiesce(self):
        """End the phase and return its descriptors as (conn, seq, len)."""
        sent = Phase(self.block, self.events).run()
        self.events = []
        self.phases.append(sent)
        return sent

    def cb(self, conn):
        return self.block.cb(conn)
