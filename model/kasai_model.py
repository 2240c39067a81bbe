"""Frame-level reference model of kasai_msg.

The model is sequential: every event (register access, install, descriptor)
takes effect completely before the next one, and frames leave in descriptor
order. It has no notion of cycles."""

from dataclasses import dataclass, field

from model.aes_gcm import xpn_protect

STREAMS = 16
ASSOCIATIONS = 4
MIN_LENGTH = 14
MAX_LENGTH = 9600
SECTAG_BYTES = 16
ADDRESS_BYTES = 12
ICV_BYTES = 16
BEAT_BYTES = 16
ETHERTYPE_MACSEC = b"\x88\xe5"
TCI_BASE = 0x2C
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

# global registers
ID = 0x0000
CONFIG = 0x0004
STATUS = 0x0008
REKEY_PENDING = 0x0010
REKEY_ENABLE = 0x0014
NEXT_MISSING = 0x0018
FRAMES_SENT = 0x0020
DROP_EXHAUSTED = 0x0024
DROP_INVALID = 0x0028
KEY0 = 0x0040
SALT0 = 0x0050
SSCI = 0x005C
INSTALL = 0x0060
INSTALL_STATUS = 0x0064
ID_VALUE = 0x4B4D5347

# stream registers
STREAM_BASE = 0x1000
STREAM_STRIDE = 0x40
CTRL = 0x00
STATE = 0x04
THRESHOLD_LO = 0x08
THRESHOLD_HI = 0x0C
SCI_LO = 0x10
SCI_HI = 0x14
PN_LO = 0x20
PN_HI = 0x24

# header templates
TEMPLATE_BASE = 0x8000
TEMPLATE_STRIDE = 0x100
TEMPLATE_LINES = 16


def stream_register(stream, offset):
    return STREAM_BASE + STREAM_STRIDE * stream + offset


def pn_register(stream, an, high):
    return stream_register(stream, (PN_HI if high else PN_LO) + 8 * an)


def template_register(stream, byte_offset):
    return TEMPLATE_BASE + TEMPLATE_STRIDE * stream + byte_offset


class ModelError(Exception):
    """A sequence of events that the specification leaves undefined."""


# descriptors

def make_descriptor(stream, length, seed):
    return ((seed & MASK32) << 32) | ((length & 0x3FFF) << 4) | (stream & 0xF)


def split_descriptor(word):
    return word & 0xF, (word >> 4) & 0x3FFF, (word >> 32) & MASK32


# payload generators

def counting_payload(seed, count):
    words = bytearray()
    for index in range((count + 3) // 4):
        words += ((seed + index) & MASK32).to_bytes(4, "big")
    return bytes(words[:count])


def prbs31_payload(seed, count):
    state = seed & 0x7FFFFFFF
    if state == 0:
        state = 0x7FFFFFFF
    out = bytearray(count)
    for index in range(count):
        byte = 0
        for _ in range(8):
            bit = ((state >> 30) ^ (state >> 27)) & 1
            state = ((state << 1) | bit) & 0x7FFFFFFF
            byte = (byte << 1) | bit
        out[index] = byte
    return bytes(out)


def payload(prbs, seed, count):
    return prbs31_payload(seed, count) if prbs else counting_payload(seed, count)


# frame format

def sectag(an, secure_bytes, pn, sci):
    short_length = secure_bytes if secure_bytes < 48 else 0
    return (ETHERTYPE_MACSEC
            + bytes([TCI_BASE | an, short_length])
            + (pn & MASK32).to_bytes(4, "big")
            + sci.to_bytes(8, "big"))


def build_frame(*, template, header_length, length, prbs, seed, an, pn, sci, key, salt, ssci):
    secure_bytes = length - ADDRESS_BYTES
    plaintext = (bytes(template[ADDRESS_BYTES:header_length])
                 + payload(prbs, seed, length - header_length))
    aad = bytes(template[:ADDRESS_BYTES]) + sectag(an, secure_bytes, pn, sci)
    ciphertext, icv = xpn_protect(key, salt, ssci, pn, aad, plaintext)
    return aad + ciphertext + icv


def beats(data):
    """Output beats of a frame as (tdata, tkeep, tlast), byte 0 in tdata[7:0]."""
    out = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(data)
        out.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, int(last)))
    return out


@dataclass
class Frame:
    stream: int
    an: int
    pn: int
    length: int
    seed: int
    prbs: bool
    header_length: int
    data: bytes

    def beats(self):
        return beats(self.data)


@dataclass
class StreamEntry:
    enable: bool = False
    prbs: bool = False
    header_length: int = 0
    current_an: int = 0
    next_ready: bool = False
    threshold: int = 0


@dataclass
class Association:
    key: bytes
    salt: bytes
    ssci: bytes


@dataclass
class InstallStatus:
    busy: bool = False
    rejected: bool = False
    done: bool = False
    stream: int = 0
    an: int = 0

    def word(self):
        return (int(self.busy) | int(self.rejected) << 1 | int(self.done) << 2
                | self.stream << 4 | self.an << 8)


@dataclass
class KasaiModel:
    round_units: int = 2
    hold_installs: bool = False

    # memories, the SCI table and the staging registers survive a core reset
    pn_memory: dict = field(default_factory=dict)
    associations: dict = field(default_factory=dict)
    templates: list = field(default_factory=lambda: [bytearray(256) for _ in range(STREAMS)])
    template_written: list = field(default_factory=lambda: [set() for _ in range(STREAMS)])
    sci: list = field(default_factory=lambda: [None] * STREAMS)
    staged_key: bytearray = field(default_factory=lambda: bytearray(16))
    staged_salt: bytearray = field(default_factory=lambda: bytearray(12))
    staged_ssci: bytearray = field(default_factory=lambda: bytearray(4))
    low_hold: int = 0
    pn_capture: int = 0
    template_hold: list = field(default_factory=lambda: [0, 0, 0])

    def __post_init__(self):
        self.reset_core()

    def reset_core(self):
        self.streams = [StreamEntry() for _ in range(STREAMS)]
        self.rekey_pending = 0
        self.rekey_enable = 0
        self.next_missing = 0
        self.frames_sent = 0
        self.drop_exhausted = 0
        self.drop_invalid = 0
        self.install_status = InstallStatus()
        self.pending_install = None

    @property
    def irq(self):
        return bool(self.rekey_pending & self.rekey_enable)

    # installs

    def stage(self, key, salt, ssci):
        self.staged_key[:] = key
        self.staged_salt[:] = salt
        self.staged_ssci[:] = ssci

    def install(self, stream, an):
        """An INSTALL command. Returns whether it was accepted."""
        if self.pending_install is not None:
            self.install_status = InstallStatus(stream=stream, an=an, busy=True, rejected=True)
            return False
        entry = self.streams[stream]
        next_an = (entry.current_an + 1) % ASSOCIATIONS
        self.install_status = InstallStatus(stream=stream, an=an)
        if entry.enable and an != next_an:
            self.install_status.rejected = True
            return False

        if (an & 1) == (next_an & 1):
            entry.next_ready = False
        self.pending_install = (stream, an, Association(
            bytes(self.staged_key), bytes(self.staged_salt), bytes(self.staged_ssci)))
        self.install_status.busy = True
        if not self.hold_installs:
            self.complete_install()
        return True

    def complete_install(self):
        if self.pending_install is None:
            raise ModelError("no install is running")
        stream, an, association = self.pending_install
        self.pending_install = None
        self.associations[(stream, an)] = association
        entry = self.streams[stream]
        if an == (entry.current_an + 1) % ASSOCIATIONS:
            entry.next_ready = True
        self.install_status.busy = False
        self.install_status.done = not self.install_status.rejected

    # descriptors

    def switch(self, stream):
        entry = self.streams[stream]
        entry.current_an = (entry.current_an + 1) % ASSOCIATIONS
        entry.next_ready = False
        self.rekey_pending |= 1 << stream

    def descriptor(self, word):
        """Consume one descriptor. Returns the output Frame, or None when it is dropped."""
        stream, length, seed = split_descriptor(word)
        entry = self.streams[stream]
        if (not entry.enable or length < entry.header_length
                or length < MIN_LENGTH or length > MAX_LENGTH):
            self.drop_invalid = (self.drop_invalid + 1) & MASK32
            return None

        if entry.header_length < MIN_LENGTH:
            raise ModelError(f"header length of stream {stream} below {MIN_LENGTH}")
        an = entry.current_an
        if self.pending_install is not None:
            pending_stream, pending_an, _ = self.pending_install
            if pending_stream == stream and (pending_an & 1) == (an & 1):
                raise ModelError(f"frame of stream {stream} AN {an} during its own install")
        pn = self.pn_memory.get((stream, an))
        if pn is None:
            raise ModelError(f"packet number of stream {stream} AN {an} never written")

        if pn == 0:
            self.drop_exhausted = (self.drop_exhausted + 1) & MASK32
            if entry.next_ready:
                self.switch(stream)
            else:
                self.next_missing |= 1 << stream
            return None

        self.pn_memory[(stream, an)] = (pn + 1) & MASK64
        if pn >= entry.threshold:
            if entry.next_ready:
                self.switch(stream)
            else:
                self.next_missing |= 1 << stream

        association = self.associations.get((stream, an))
        if association is None:
            raise ModelError(f"stream {stream} AN {an} has no key")
        if self.sci[stream] is None:
            raise ModelError(f"SCI of stream {stream} never written")
        lines = (entry.header_length + 15) // 16
        if not set(range(lines)) <= self.template_written[stream]:
            raise ModelError(f"template of stream {stream} not written up to its header length")

        data = build_frame(
            template=self.templates[stream], header_length=entry.header_length,
            length=length, prbs=entry.prbs, seed=seed, an=an, pn=pn,
            sci=self.sci[stream], key=association.key, salt=association.salt,
            ssci=association.ssci)
        self.frames_sent = (self.frames_sent + 1) & MASK32
        return Frame(stream, an, pn, length, seed, entry.prbs, entry.header_length, data)

    # register map

    def write(self, address, data):
        data &= MASK32
        if address == REKEY_PENDING:
            self.rekey_pending &= ~data & 0xFFFF
        elif address == REKEY_ENABLE:
            self.rekey_enable = data & 0xFFFF
        elif address == NEXT_MISSING:
            self.next_missing &= ~data & 0xFFFF
        elif address == FRAMES_SENT:
            self.frames_sent = data
        elif address == DROP_EXHAUSTED:
            self.drop_exhausted = data
        elif address == DROP_INVALID:
            self.drop_invalid = data
        elif KEY0 <= address < KEY0 + 16:
            offset = address - KEY0
            self.staged_key[offset:offset + 4] = data.to_bytes(4, "big")
        elif SALT0 <= address < SALT0 + 12:
            offset = address - SALT0
            self.staged_salt[offset:offset + 4] = data.to_bytes(4, "big")
        elif address == SSCI:
            self.staged_ssci[:] = data.to_bytes(4, "big")
        elif address == INSTALL:
            self.install(data & 0xF, (data >> 4) & 0x3)
        elif STREAM_BASE <= address < STREAM_BASE + STREAMS * STREAM_STRIDE:
            stream, offset = divmod(address - STREAM_BASE, STREAM_STRIDE)
            self.write_stream(stream, offset, data)
        elif TEMPLATE_BASE <= address < TEMPLATE_BASE + STREAMS * TEMPLATE_STRIDE:
            stream, offset = divmod(address - TEMPLATE_BASE, TEMPLATE_STRIDE)
            self.write_template(stream, offset, data)

    def write_stream(self, stream, offset, data):
        entry = self.streams[stream]
        if offset == CTRL:
            enable = bool(data & 1)
            if not entry.enable and not enable:
                an = (data >> 16) & 0x3
                if an != entry.current_an:
                    entry.current_an = an
                    entry.next_ready = False
            entry.enable = enable
            entry.prbs = bool(data & 2)
            entry.header_length = (data >> 8) & 0xFF
        elif offset in (THRESHOLD_LO, SCI_LO) or (offset >= PN_LO and offset % 8 == 0):
            self.low_hold = data
        elif offset == THRESHOLD_HI:
            entry.threshold = (data << 32) | self.low_hold
        elif offset == SCI_HI:
            self.sci[stream] = (data << 32) | self.low_hold
        elif offset >= PN_HI and offset % 8 == 4:
            an = (offset - PN_HI) // 8
            self.pn_memory[(stream, an)] = (data << 32) | self.low_hold

    def write_template(self, stream, offset, data):
        word = (offset // 4) % 4
        if word < 3:
            self.template_hold[word] = data
            return
        line = offset // 16
        words = self.template_hold + [data]
        self.templates[stream][16 * line:16 * line + 16] = b"".join(
            w.to_bytes(4, "big") for w in words)
        self.template_written[stream].add(line)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return self.round_units | STREAMS << 8
        if address == STATUS:
            return 1
        if address == REKEY_PENDING:
            return self.rekey_pending
        if address == REKEY_ENABLE:
            return self.rekey_enable
        if address == NEXT_MISSING:
            return self.next_missing
        if address == FRAMES_SENT:
            return self.frames_sent
        if address == DROP_EXHAUSTED:
            return self.drop_exhausted
        if address == DROP_INVALID:
            return self.drop_invalid
        if address == INSTALL_STATUS:
            return self.install_status.word()
        if STREAM_BASE <= address < STREAM_BASE + STREAMS * STREAM_STRIDE:
            stream, offset = divmod(address - STREAM_BASE, STREAM_STRIDE)
            return self.read_stream(stream, offset)
        if TEMPLATE_BASE <= address < TEMPLATE_BASE + STREAMS * TEMPLATE_STRIDE:
            stream, offset = divmod(address - TEMPLATE_BASE, TEMPLATE_STRIDE)
            start = offset & ~3
            return int.from_bytes(self.templates[stream][start:start + 4], "big")
        return 0

    def read_stream(self, stream, offset):
        entry = self.streams[stream]
        if offset == CTRL:
            return (int(entry.enable) | int(entry.prbs) << 1
                    | entry.header_length << 8 | entry.current_an << 16)
        if offset == STATE:
            return entry.current_an | int(entry.next_ready) << 4
        if offset == THRESHOLD_LO:
            return entry.threshold & MASK32
        if offset == THRESHOLD_HI:
            return entry.threshold >> 32
        if offset in (SCI_LO, SCI_HI):
            if self.sci[stream] is None:
                raise ModelError(f"SCI of stream {stream} never written")
            return (self.sci[stream] >> (32 if offset == SCI_HI else 0)) & MASK32
        if offset >= PN_LO and offset % 8 == 0:
            pn = self.pn_memory.get((stream, (offset - PN_LO) // 8))
            if pn is None:
                raise ModelError(f"packet number of stream {stream} never written")
            self.pn_capture = pn >> 32
            return pn & MASK32
        if offset >= PN_HI and offset % 8 == 4:
            return self.pn_capture
        return 0
