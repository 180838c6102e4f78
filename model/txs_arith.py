"""SHUFFLE-TXS control-block arithmetic"""

try:
    from txs_tables import cube_root_table, reciprocal_table
except ImportError:
    from .txs_tables import cube_root_table, reciprocal_table

ROOT = cube_root_table()
RECIP = reciprocal_table()

MASK12 = 0xFFF
MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF

CLOSED = 0
OPEN = 1
RECOVERY = 2

OP_APPEND = 0
OP_OPEN = 1
OP_CLOSE = 2

SLOT_CYCLES = 24

# (name, low bit, width) of each control-block field
WORD0_FIELDS = (
    ("snd_una", 0, 32),
    ("snd_nxt", 32, 32),
    ("data_end", 64, 32),
    ("edge", 96, 32),
)
WORD1_FIELDS = (
    ("state", 0, 2),
    ("dupacks", 2, 2),
    ("cwnd", 4, 16),
    ("ssthresh", 20, 16),
    ("w_max", 36, 16),
    ("epoch", 52, 12),
    ("k", 64, 12),
    ("srtt", 76, 12),
    ("next_send", 88, 16),
    ("recover", 104, 24),
)

# (name, low bit, width) of the 110-bit cfg bus
# The MSS itself is not on the bus: the slices use only its rounded double, mss_u2.
CFG_FIELDS = (
    ("init_cwnd", 0, 16),
    ("cubic_c", 16, 16),
    ("beta", 32, 8),
    ("cubic_kf", 40, 16),
    ("gain", 56, 8),
    ("burst", 64, 16),
    ("mss_u2", 80, 16),
)
CFG_WIDTH = 96

# Register offset, name, cfg field, width and reset value
CONFIG_REGISTERS = (
    (0x010, "MSS", "mss", 14, 1460),
    (0x014, "INIT_CWND", "init_cwnd", 16, 228),
    (0x018, "CUBIC_C", "cubic_c", 16, 410),
    (0x01C, "CUBIC_BETA", "beta", 8, 179),
    (0x020, "CUBIC_KF", "cubic_kf", 16, 640),
    (0x024, "PACING_GAIN", "gain", 8, 20),
    (0x028, "BURST", "burst", 16, 8192),
)


def _extract(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def _insert(fields, values):
    word = 0
    for name, low, width in fields:
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


# Serial-number order

def serial_after(a, b, bits=32):
    modulus = 1 << bits
    difference = (a - b) % modulus
    return difference != 0 and difference < (modulus >> 1)


def serial_before(a, b, bits=32):
    return serial_after(b, a, bits)


def serial_min(a, b, bits=32):
    return b if serial_after(a, b, bits) else a


def serial_max(a, b, bits=32):
    return a if serial_after(a, b, bits) else b


# Control-block layout

def closed_cb():
    return {name: 0 for name, _, _ in WORD0_FIELDS + WORD1_FIELDS}


def unpack_cb(word0, word1):
    cb = {name: _extract(word0, low, width) for name, low, width in WORD0_FIELDS}
    cb.update({name: _extract(word1, low, width) for name, low, width in WORD1_FIELDS})
    return cb


def pack_cb(cb):
    return _insert(WORD0_FIELDS, cb), _insert(WORD1_FIELDS, cb)


# Configuration

def mss_units(mss):
    return (mss + 63) // 64


def cfg_from_registers(regs=None):
    """Build the core configuration from register values keyed by name or offset."""
    regs = regs or {}
    cfg = {}
    for offset, name, field, width, reset in CONFIG_REGISTERS:
        value = regs.get(name, regs.get(offset, reset))
        cfg[field] = value & ((1 << width) - 1)
    cfg["mss_u2"] = (2 * mss_units(cfg["mss"])) & MASK16
    return cfg


def pack_cfg(cfg):
    return _insert(CFG_FIELDS, cfg)


def unpack_cfg(word):
    return {name: _extract(word, low, width) for name, low, width in CFG_FIELDS}


# Event words at the ports

def unpack_ack_word(word):
    return {
        "conn": word & 0xFFF,
        "dup": (word >> 12) & 1,
        "rto": (word >> 13) & 1,
        "ack": (word >> 16) & MASK32,
        "acked": (word >> 48) & MASK24,
        "rwnd": (word >> 72) & MASK16,
        "rtt": (word >> 88) & 0xFF,
    }


def pack_ack_word(conn, ack, acked=0, rwnd=0, rtt=0, dup=0, rto=0):
    return ((conn & 0xFFF)
            | (dup & 1) << 12
            | (rto & 1) << 13
            | (ack & MASK32) << 16
            | (acked & MASK24) << 48
            | (rwnd & MASK16) << 72
            | (rtt & 0xFF) << 88)


def unpack_doorbell_word(word):
    return {
        "conn": word & 0xFFF,
        "op": (word >> 12) & 0xF,
        "value": (word >> 16) & MASK32,
        "rwnd": (word >> 48) & MASK16,
    }


def pack_doorbell_word(conn, op, value=0, rwnd=0):
    return ((conn & 0xFFF)
            | (op & 0xF) << 12
            | (value & MASK32) << 16
            | (rwnd & MASK16) << 48)


def ack_from_port(port_ack):
    """Turn one ACK of a port into the merged form that the update takes."""
    return {
        "ack": port_ack["ack"],
        "acked": port_ack["acked"],
        "dups": port_ack["dup"],
        "rto": port_ack["rto"],
        "rwnd": port_ack["rwnd"],
        "rtt": port_ack["rtt"],
    }


def merge_acks(older, newer):
    """Merge a newer ACK of the same connection into an older merged ACK."""
    return {
        "ack": serial_max(newer["ack"], older["ack"]),
        "acked": min(older["acked"] + newer["acked"], MASK24),
        "dups": min(3, older["dups"] + newer["dups"]),
        "rto": older["rto"] | newer["rto"],
        "rwnd": newer["rwnd"],
        "rtt": newer["rtt"] if newer["rtt"] else older["rtt"],
    }


# Event fields of the window arithmetic (in_event)

def pack_ack_event(ack):
    return ((ack["ack"] & MASK32)
            | (ack["acked"] & MASK24) << 32
            | (ack["dups"] & 3) << 56
            | (ack["rto"] & 1) << 58
            | (ack["rwnd"] & MASK16) << 59
            | (ack["rtt"] & 0xFF) << 75)


def pack_doorbell_event(db):
    return ((db["op"] & 0xF)
            | (db["value"] & MASK32) << 4
            | (db.get("rwnd", 0) & MASK16) << 36)


def pack_rewind_event(cmpl):
    return ((cmpl["issued"] & MASK16)
            | (cmpl["len"] & MASK16) << 16
            | (cmpl["end"] & MASK32) << 32)


# CUBIC

def epoch_of(now):
    return (now >> 10) & MASK12


def cubic_k(drop, kf):
    x = ((drop & MASK16) * (kf & MASK16)) & MASK32
    if x == 0:
        return 0
    p = x.bit_length() - 1
    e, r = divmod(p, 3)
    if p >= 6:
        m = (x >> (p - 6)) & 63
    else:
        m = (x << (6 - p)) & 63
    return min((ROOT[r][m] << e) >> 8, 4095)


def cubic_target(cwnd, w_max, epoch, k, now, cubic_c):
    if epoch == 0:
        return cwnd
    t = (epoch_of(now) - epoch) % 4096
    d = t - k
    cube = d * d * d
    target = w_max + ((cubic_c * cube) >> 32)
    return min(max(target, 0), MASK16)


# Pacing

def pacing_gap(length, srtt, cwnd, gain):
    """Return the pacing gap of a send in cycles."""
    if srtt == 0:
        return 0
    q = length * srtt
    c = max(cwnd, 1) * gain
    # Treat a zero gain like cwnd 0 to keep the leading-one search defined.
    if c == 0:
        c = 1
    p = c.bit_length() - 1
    if p >= 6:
        m = (c >> (p - 6)) & 63
    else:
        m = (c << (6 - p)) & 63
    return (q * RECIP[m]) >> (p + 11)


def pacing_slots(length, srtt, cwnd, gain):
    cycles = pacing_gap(length, srtt, cwnd, gain)
    return min((cycles + SLOT_CYCLES - 1) // SLOT_CYCLES, 1023)


def advance_next_send(next_send, slot_now, gap_slots):
    return (serial_max(next_send, slot_now, 16) + gap_slots) & MASK16


# Room and eligibility

def room(cb):
    limit = (cb["snd_una"] + 64 * cb["cwnd"]) & MASK32
    limit = serial_min(limit, cb["edge"])
    limit = serial_min(limit, cb["data_end"])
    if not serial_after(limit, cb["snd_nxt"]):
        return 0
    return (limit - cb["snd_nxt"]) & MASK32


def eligible(cb):
    return cb["state"] != CLOSED and room(cb) > 0


def insertion_slot(cb, slot_now):
    """Slot at which an eligible connection goes into the calendar."""
    if serial_after(cb["next_send"], slot_now, 16):
        return cb["next_send"]
    return slot_now & MASK16


# Updates

def ack_update(cb, ack, now, slot_now, cfg):
    if cb["state"] == CLOSED:
        return dict(cb)
    cb = dict(cb)
    state_in = cb["state"]
    acked_units = min(ack["acked"] >> 6, MASK16)

    # Update window edge
    if not serial_before(ack["ack"], cb["snd_una"]):
        cb["edge"] = (ack["ack"] + 256 * ack["rwnd"]) & MASK32

    # Advance sequence or count duplicates
    reached_three = False
    if serial_after(ack["ack"], cb["snd_una"]):
        # An ACK past snd_nxt acknowledges bytes sent before a rewind.
        if serial_after(ack["ack"], cb["snd_nxt"]):
            cb["snd_nxt"] = ack["ack"]
        cb["snd_una"] = ack["ack"]
        cb["dupacks"] = 0
    else:
        dupacks = min(3, cb["dupacks"] + ack["dups"])
        reached_three = dupacks == 3 and cb["dupacks"] < 3
        cb["dupacks"] = dupacks

    # Smooth RTT
    if ack["rtt"]:
        sample = 8 * ack["rtt"]
        if cb["srtt"] == 0:
            cb["srtt"] = sample
        else:
            cb["srtt"] = min(cb["srtt"] - cb["srtt"] // 8 + sample // 8, MASK12)

    # Respond to loss
    if ack["rto"] or (reached_three and state_in == OPEN):
        cwnd_new = max(cb["cwnd"] * cfg["beta"] // 256, cfg["mss_u2"]) & MASK16
        cb["w_max"] = cb["cwnd"]
        cb["ssthresh"] = cwnd_new
        cb["cwnd"] = cwnd_new
        cb["epoch"] = max(epoch_of(now), 1)
        cb["k"] = cubic_k(max(cb["w_max"] - cwnd_new, 0), cfg["cubic_kf"])
        cb["recover"] = cb["snd_nxt"] & MASK24
        cb["snd_nxt"] = cb["snd_una"]
        cb["dupacks"] = 0
        cb["state"] = RECOVERY
        return cb

    # Leave recovery
    if state_in == RECOVERY:
        if ((cb["snd_una"] & MASK24) - cb["recover"]) % (1 << 24) < (1 << 23):
            cb["state"] = OPEN
        return cb

    # Grow cwnd
    if cb["cwnd"] < cb["ssthresh"]:
        cwnd = cb["cwnd"] + min(acked_units, cfg["mss_u2"])
    else:
        target = cubic_target(cb["cwnd"], cb["w_max"], cb["epoch"], cb["k"], now, cfg["cubic_c"])
        cwnd = min(max(cb["cwnd"], target), cb["cwnd"] + acked_units)
    cb["cwnd"] = min(cwnd, MASK16)
    return cb


def doorbell_update(cb, db, now, slot_now, cfg):
    op = db["op"]
    value = db["value"] & MASK32

    # Open afresh
    if op == OP_OPEN:
        cb = closed_cb()
        cb.update(
            state=OPEN,
            snd_una=value,
            snd_nxt=value,
            data_end=value,
            edge=(value + 256 * db.get("rwnd", 0)) & MASK32,
            cwnd=cfg["init_cwnd"],
            ssthresh=MASK16,
            next_send=slot_now & MASK16,
        )
        return cb

    # Close to the all-zero state
    if op == OP_CLOSE:
        return closed_cb()

    cb = dict(cb)
    if op == OP_APPEND and cb["state"] != CLOSED and serial_after(value, cb["data_end"]):
        cb["data_end"] = value
    return cb


def scan_hit(cb, now, slot_now, cfg):
    if serial_after(cb["next_send"], slot_now, 16):
        return dict(cb), None
    length = min(room(cb), cfg["burst"], MASK16)
    if length == 0 or cb["state"] == CLOSED:
        return dict(cb), None

    cb = dict(cb)
    cand = {"seq": cb["snd_nxt"], "len": length, "edge": cb["edge"]}
    cb["snd_nxt"] = (cb["snd_nxt"] + length) & MASK32
    gap = pacing_slots(length, cb["srtt"], cb["cwnd"], cfg["gain"])
    cb["next_send"] = advance_next_send(cb["next_send"], slot_now, gap)
    return cb, cand


def rewind(cb, cmpl):
    cb = dict(cb)
    if cb["snd_nxt"] == cmpl["end"] & MASK32:
        cb["snd_nxt"] = (cmpl["end"] - cmpl["len"] + cmpl["issued"]) & MASK32
    return cb


def gate(cand, newest_edge):
    """Cut a candidate to the newest edge: (issued bytes, completion)."""
    end = (cand["seq"] + cand["len"]) & MASK32
    if serial_after(newest_edge, cand["seq"]):
        issued = min(cand["len"], (newest_edge - cand["seq"]) & MASK32)
    else:
        issued = 0
    cmpl = {"issued": issued, "len": cand["len"], "end": end, "short": int(issued < cand["len"])}
    return issued, cmpl
