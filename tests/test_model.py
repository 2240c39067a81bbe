import random
import sys
from pathlib import Path

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import aes_gcm  # noqa: E402
from model import kasai_model as km  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"


# AES against FIPS 197, Advanced Encryption Standard

def test_sbox_example():
    # section 5.1.1: S-box entry for {53}
    assert aes_gcm.SBOX[0x53] == 0xED
    assert aes_gcm.SBOX[0x00] == 0x63


def test_key_expansion_appendix_a1():
    words = aes_gcm.expand_key(bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c"))
    as_hex = ["".join(f"{b:02x}" for b in word) for word in words]
    assert as_hex[4:8] == ["a0fafe17", "88542cb1", "23a33939", "2a6c7605"]
    assert as_hex[20] == "d4d1c6f8"
    assert as_hex[40:44] == ["d014f9a8", "c9ee2589", "e13f0cc8", "b6630ca6"]


def test_cipher_appendix_c1():
    key = bytes(range(16))
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    assert aes_gcm.encrypt_block(key, plaintext).hex() == "69c4e0d86a7b0430d8cdb78070b4c55a"


# GCM against The Galois/Counter Mode of Operation (GCM), McGrew and Viega

GCM_KEY = "feffe9928665731c6d6a8f9467308308"
GCM_IV = "cafebabefacedbaddecaf888"
GCM_PLAINTEXT = ("d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
                 "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_CIPHERTEXT = ("42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
                  "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985")


@pytest.mark.parametrize("case, key, iv, plaintext, aad, ciphertext, tag", [
    (2, "00" * 16, "00" * 12, "00" * 16, "",
     "0388dace60b6a392f328c2b971b2fe78", "ab6e47d42cec13bdf53a67b21257bddf"),
    (3, GCM_KEY, GCM_IV, GCM_PLAINTEXT, "",
     GCM_CIPHERTEXT, "4d5c2af327cd64a62cf35abd2ba6fab4"),
    (4, GCM_KEY, GCM_IV, GCM_PLAINTEXT[:120], "feedfacedeadbeeffeedfacedeadbeefabaddad2",
     GCM_CIPHERTEXT[:120], "5bc94fbc3221a5db94fae95ae7121a47"),
])
def test_gcm_published_cases(case, key, iv, plaintext, aad, ciphertext, tag):
    got_ciphertext, got_tag = aes_gcm.gcm_encrypt(
        bytes.fromhex(key), bytes.fromhex(iv), bytes.fromhex(plaintext), bytes.fromhex(aad))
    assert got_ciphertext.hex() == ciphertext
    assert got_tag.hex() == tag


def test_gcm_hash_subkey_case_2():
    assert aes_gcm.hash_subkey(bytes(16)).hex() == "66e94bd4ef8a2c3b884cfa59ca342b2e"


# payload generators

def test_counting_payload_wraps_and_is_big_endian():
    assert km.counting_payload(0xFFFFFFFE, 10).hex() == "fffffffeffffffff0000"
    assert km.counting_payload(0x01020304, 3).hex() == "010203"


def test_prbs_zero_seed_starts_all_ones():
    # from all ones the first 28 outputs are 0, then 1, 1, 1, 0
    assert km.prbs31_payload(0, 4).hex() == "0000000e"
    assert km.prbs31_payload(0, 8) == km.prbs31_payload(0x7FFFFFFF, 8)


def test_prbs_ignores_seed_bit_31():
    assert km.prbs31_payload(0x80000005, 32) == km.prbs31_payload(5, 32)


def prbs_bits(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


@pytest.mark.parametrize("seed", [1, 0x12345678, 0x7FFFFFFF, 0xDEADBEEF])
def test_prbs_recurrence(seed):
    # state bits r[30] down to r[0] act as outputs -31 to -1 of x(n) = x(n-31) ^ x(n-28)
    state = seed & 0x7FFFFFFF
    history = [(state >> (30 - i)) & 1 for i in range(31)]
    bits = history + prbs_bits(km.prbs31_payload(seed, 200))
    for n in range(31, len(bits)):
        assert bits[n] == bits[n - 31] ^ bits[n - 28]


# frames against the cryptography package

def expected_frame(template, header_length, length, prbs, seed, an, pn, sci, key, salt, ssci):
    secure_bytes = length - 12
    sectag = bytes([0x88, 0xE5, 0x2C | an, secure_bytes if secure_bytes < 48 else 0])
    sectag += (pn % 2**32).to_bytes(4, "big") + sci.to_bytes(8, "big")
    aad = bytes(template[:12]) + sectag
    plaintext = bytes(template[12:header_length]) + km.payload(prbs, seed, length - header_length)
    assert len(plaintext) == secure_bytes
    iv = bytes(a ^ b for a, b in zip(salt, ssci + pn.to_bytes(8, "big")))
    return aad + AESGCM(key).encrypt(iv, plaintext, aad)


def random_frame_fields(rng, header_length, length, prbs):
    return dict(
        template=rng.randbytes(256), header_length=header_length, length=length,
        prbs=prbs, seed=rng.getrandbits(32), an=rng.randrange(4),
        pn=rng.randrange(1, 2**64), sci=rng.getrandbits(64),
        key=rng.randbytes(16), salt=rng.randbytes(12), ssci=rng.randbytes(4))


@pytest.mark.parametrize("prbs", [False, True])
def test_frames_every_short_length(prbs):
    rng = random.Random(2 + prbs)
    for secure_bytes in range(2, 81):
        length = secure_bytes + 12
        for header_length in (14, 18, 22, 40, 64):
            if header_length > length:
                continue
            fields = random_frame_fields(rng, header_length, length, prbs)
            frame = km.build_frame(**fields)
            assert len(frame) == length + 32
            assert frame == expected_frame(**fields), (secure_bytes, header_length)


@pytest.mark.parametrize("length, header_length, prbs", [
    (1514, 14, False), (1518, 18, True), (4099, 255, False),
    (9599, 30, True), (9600, 14, False), (9600, 255, True),
])
def test_frames_long(length, header_length, prbs):
    fields = random_frame_fields(random.Random(length + header_length), header_length, length, prbs)
    assert km.build_frame(**fields) == expected_frame(**fields)


def test_beats_byte_order_and_keep():
    data = bytes(range(40))
    out = km.beats(data)
    assert len(out) == 3
    assert out[0] == (int.from_bytes(bytes(range(16)), "little"), 0xFFFF, 0)
    assert out[0][0] & 0xFF == 0
    assert out[2] == (int.from_bytes(bytes(range(32, 40)), "little"), 0x00FF, 1)


def test_beats_of_whole_blocks():
    out = km.beats(bytes(48))
    assert [(keep, last) for _, keep, last in out] == [(0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 1)]


# context rules

KEY = bytes(range(16))
SALT = bytes(range(100, 112))
SSCI_BYTES = bytes([0, 0, 0, 7])


def write64(model, low_address, high_address, value):
    model.write(low_address, value & km.MASK32)
    model.write(high_address, value >> 32)


def write_pn(model, stream, an, value):
    write64(model, km.pn_register(stream, an, False), km.pn_register(stream, an, True), value)


def read_pn(model, stream, an):
    low = model.read(km.pn_register(stream, an, False))
    return model.read(km.pn_register(stream, an, True)) << 32 | low


def stream_state(model, stream):
    state = model.read(km.stream_register(stream, km.STATE))
    return state & 3, bool(state & 0x10)


def setup_stream(model, stream, current_an=0, installs=(0, 1), pns=None, threshold=2**64 - 1,
                 header_length=14, prbs=False, enable=True):
    control = header_length << 8 | current_an << 16 | int(prbs) << 1
    model.write(km.stream_register(stream, km.CTRL), control)
    write64(model, km.stream_register(stream, km.THRESHOLD_LO),
            km.stream_register(stream, km.THRESHOLD_HI), threshold)
    write64(model, km.stream_register(stream, km.SCI_LO),
            km.stream_register(stream, km.SCI_HI), 0x0011223344550000 | stream)
    for line in range((header_length + 15) // 16):
        for word in range(4):
            model.write(km.template_register(stream, 16 * line + 4 * word), 0xA0B0C0D0 + word)
    for an in installs:
        model.stage(KEY, SALT, SSCI_BYTES)
        assert model.install(stream, an)
    for an, value in (pns or {an: 1 for an in installs}).items():
        write_pn(model, stream, an, value)
    if enable:
        model.write(km.stream_register(stream, km.CTRL), control | 1)


def send(model, stream, length=60, seed=0):
    return model.descriptor(km.make_descriptor(stream, length, seed))


def test_pn_taken_and_incremented():
    model = km.KasaiModel()
    setup_stream(model, 2, pns={0: 41, 1: 1})
    frame = send(model, 2)
    assert (frame.an, frame.pn) == (0, 41)
    assert frame.data[16:20] == (41).to_bytes(4, "big")
    assert read_pn(model, 2, 0) == 42
    assert model.read(km.FRAMES_SENT) == 1


def test_back_to_back_frames_of_one_stream():
    model = km.KasaiModel()
    setup_stream(model, 3, pns={0: 5, 1: 1})
    frames = [send(model, 3, seed=i) for i in range(4)]
    assert [f.pn for f in frames] == [5, 6, 7, 8]
    assert len({f.data for f in frames}) == 4


def test_threshold_switchover():
    model = km.KasaiModel()
    setup_stream(model, 4, pns={0: 100, 1: 7}, threshold=102)
    model.write(km.REKEY_ENABLE, 1 << 4)
    frames = [send(model, 4) for _ in range(5)]
    assert [(f.an, f.pn) for f in frames] == [(0, 100), (0, 101), (0, 102), (1, 7), (1, 8)]
    assert stream_state(model, 4) == (1, False)
    assert model.read(km.REKEY_PENDING) == 1 << 4
    assert model.irq
    assert model.read(km.NEXT_MISSING) == 0
    assert frames[3].data[14] == 0x2D


def test_switch_wraps_from_an_3_to_an_0():
    model = km.KasaiModel()
    setup_stream(model, 1, current_an=3, installs=(3, 0), pns={3: 9, 0: 1}, threshold=9)
    assert [(f.an, f.pn) for f in (send(model, 1), send(model, 1))] == [(3, 9), (0, 1)]
    assert stream_state(model, 1) == (0, False)


def test_pending_bits_clear_only_where_one_is_written():
    model = km.KasaiModel()
    for stream in (2, 9):
        setup_stream(model, stream, pns={0: 5, 1: 1}, threshold=5)
        send(model, stream)
    assert model.read(km.REKEY_PENDING) == 1 << 2 | 1 << 9
    model.write(km.REKEY_ENABLE, 1 << 2)
    assert model.irq
    model.write(km.REKEY_PENDING, 1 << 2 | 1 << 4)
    assert model.read(km.REKEY_PENDING) == 1 << 9
    assert not model.irq


def test_threshold_without_next_sets_next_missing():
    model = km.KasaiModel()
    setup_stream(model, 6, installs=(0,), pns={0: 10}, threshold=10)
    frames = [send(model, 6) for _ in range(3)]
    assert [(f.an, f.pn) for f in frames] == [(0, 10), (0, 11), (0, 12)]
    assert model.read(km.NEXT_MISSING) == 1 << 6
    assert model.read(km.REKEY_PENDING) == 0
    model.write(km.NEXT_MISSING, 1 << 5)
    assert model.read(km.NEXT_MISSING) == 1 << 6
    model.write(km.NEXT_MISSING, 1 << 6)
    assert model.read(km.NEXT_MISSING) == 0


def test_exhaustion_at_last_pn():
    model = km.KasaiModel()
    setup_stream(model, 7, installs=(0,), pns={0: 2**64 - 2})
    frames = [send(model, 7) for _ in range(4)]
    assert [f.pn for f in frames[:2]] == [2**64 - 2, 2**64 - 1]
    assert frames[1].data[16:20] == b"\xff\xff\xff\xff"
    assert frames[2:] == [None, None]
    assert read_pn(model, 7, 0) == 0
    assert model.read(km.DROP_EXHAUSTED) == 2
    assert model.read(km.FRAMES_SENT) == 2


def test_exhausted_descriptor_still_switches():
    model = km.KasaiModel()
    setup_stream(model, 8, current_an=2, installs=(2, 3), pns={2: 0, 3: 1}, threshold=50)
    assert send(model, 8) is None
    assert model.read(km.DROP_EXHAUSTED) == 1
    assert stream_state(model, 8) == (3, False)
    assert model.read(km.REKEY_PENDING) == 1 << 8
    frame = send(model, 8)
    assert (frame.an, frame.pn) == (3, 1)


def test_exhausted_without_next_stays():
    model = km.KasaiModel()
    setup_stream(model, 8, installs=(0,), pns={0: 0}, threshold=50)
    assert send(model, 8) is None
    assert stream_state(model, 8) == (0, False)
    assert model.read(km.REKEY_PENDING) == 0
    assert model.read(km.NEXT_MISSING) == 1 << 8


@pytest.mark.parametrize("stream, length", [(9, 60), (5, 13), (5, 39), (5, 9601), (5, 16383)])
def test_drop_invalid(stream, length):
    model = km.KasaiModel()
    setup_stream(model, 5, header_length=40, pns={0: 3, 1: 1})
    assert send(model, stream, length) is None
    assert model.read(km.DROP_INVALID) == 1
    assert read_pn(model, 5, 0) == 3
    assert send(model, 5, 40).pn == 3
    assert send(model, 5, 9600).pn == 4


def test_length_below_14_drops_whatever_the_header_length():
    model = km.KasaiModel()
    setup_stream(model, 5, header_length=12, pns={0: 3, 1: 1})
    assert send(model, 5, 13) is None
    assert model.read(km.DROP_INVALID) == 1


def test_disabled_stream_drops_and_keeps_pn():
    model = km.KasaiModel()
    setup_stream(model, 5, pns={0: 3, 1: 1}, enable=False)
    assert send(model, 5) is None
    assert model.read(km.DROP_INVALID) == 1
    assert read_pn(model, 5, 0) == 3


def test_install_rejected_unless_next_on_enabled_stream():
    model = km.KasaiModel()
    setup_stream(model, 0, current_an=1, installs=(1, 2))
    for an in (0, 1, 3):
        model.write(km.INSTALL, an << 4)
        assert model.read(km.INSTALL_STATUS) == 0x2 | an << 8
    model.write(km.INSTALL, 2 << 4)
    assert model.read(km.INSTALL_STATUS) == 0x4 | 2 << 8
    assert stream_state(model, 0) == (1, True)


def test_install_any_an_on_disabled_stream():
    model = km.KasaiModel()
    setup_stream(model, 0, current_an=1, installs=(1, 2), enable=False)
    for an in range(4):
        model.write(km.INSTALL, an << 4)
        assert model.read(km.INSTALL_STATUS) == 0x4 | an << 8


def test_install_acceptance_clears_and_completion_sets_next_ready():
    model = km.KasaiModel(hold_installs=True)
    model.install(0, 0)
    model.complete_install()
    model.install(0, 1)
    model.complete_install()
    assert stream_state(model, 0) == (0, True)
    model.write(km.stream_register(0, km.CTRL), 14 << 8 | 1)

    assert model.install(0, 1)
    assert model.read(km.INSTALL_STATUS) & 1
    assert stream_state(model, 0) == (0, False)
    assert not model.install(3, 2)
    assert model.read(km.INSTALL_STATUS) == 0x3 | 3 << 4 | 2 << 8
    model.complete_install()
    assert stream_state(model, 0) == (0, True)
    assert model.read(km.INSTALL_STATUS) == 0x2 | 3 << 4 | 2 << 8


def test_install_same_parity_as_next_on_disabled_stream_clears():
    model = km.KasaiModel()
    setup_stream(model, 0, installs=(0, 1), enable=False)
    assert stream_state(model, 0) == (0, True)
    model.install(0, 3)
    assert stream_state(model, 0) == (0, False)
    model.install(0, 1)
    assert stream_state(model, 0) == (0, True)
    model.install(0, 2)
    assert stream_state(model, 0) == (0, True)


@pytest.mark.parametrize("order", [(0, 1), (1, 0)])
def test_install_orders_both_leave_next_ready(order):
    model = km.KasaiModel()
    setup_stream(model, 11, installs=order, pns={0: 20, 1: 1}, threshold=20)
    assert stream_state(model, 11) == (0, True)
    assert [(f.an, f.pn) for f in (send(model, 11), send(model, 11))] == [(0, 20), (1, 1)]


def test_completion_after_an_change_leaves_next_clear():
    model = km.KasaiModel(hold_installs=True)
    model.install(12, 1)
    model.write(km.stream_register(12, km.CTRL), 2 << 16)
    model.complete_install()
    assert stream_state(model, 12) == (2, False)


def test_current_an_write_rules():
    model = km.KasaiModel()
    setup_stream(model, 13, installs=(0, 1), enable=False)
    ctrl = km.stream_register(13, km.CTRL)
    model.write(ctrl, 14 << 8 | 1 << 16 | 1)
    assert stream_state(model, 13) == (0, True)
    model.write(ctrl, 14 << 8 | 2 << 16)
    assert stream_state(model, 13) == (0, True)
    model.write(ctrl, 14 << 8)
    model.write(ctrl, 14 << 8 | 2 << 16)
    assert stream_state(model, 13) == (2, False)


def test_frame_during_own_install_is_undefined():
    model = km.KasaiModel(hold_installs=True)
    setup_stream(model, 0, installs=(), pns={0: 1}, enable=False)
    model.install(0, 0)
    model.write(km.stream_register(0, km.CTRL), 14 << 8 | 1)
    with pytest.raises(km.ModelError):
        send(model, 0)


# register map

def test_register_identity_and_config():
    model = km.KasaiModel(round_units=5)
    assert model.read(km.ID) == 0x4B4D5347
    assert model.read(km.CONFIG) == 0x1005
    assert model.read(km.STATUS) == 1
    assert model.read(0x0C) == 0


def test_low_word_is_held_until_high_word():
    model = km.KasaiModel()
    low = km.stream_register(3, km.THRESHOLD_LO)
    high = km.stream_register(3, km.THRESHOLD_HI)
    model.write(low, 0x55667788)
    assert model.read(low) == 0
    model.write(high, 0x11223344)
    assert (model.read(high), model.read(low)) == (0x11223344, 0x55667788)


def test_sci_byte_order():
    model = km.KasaiModel()
    setup_stream(model, 2)
    model.write(km.stream_register(2, km.SCI_LO), 0x05060708)
    model.write(km.stream_register(2, km.SCI_HI), 0x01020304)
    assert send(model, 2).data[20:28] == bytes(range(1, 9))


def test_pn_read_captures_high_word():
    model = km.KasaiModel()
    write_pn(model, 1, 2, 0x0102030405060708)
    assert model.read(km.pn_register(1, 2, False)) == 0x05060708
    write_pn(model, 1, 2, 0xAABBCCDD00000001)
    assert model.read(km.pn_register(1, 2, True)) == 0x01020304


def test_template_line_written_by_last_word():
    model = km.KasaiModel()
    for word in range(3):
        model.write(km.template_register(4, 0x20 + 4 * word), 0x10203040 * (word + 1))
    assert model.read(km.template_register(4, 0x20)) == 0
    model.write(km.template_register(4, 0x2C), 0xCAFEF00D)
    assert model.read(km.template_register(4, 0x21)) == 0x10203040
    assert model.read(km.template_register(4, 0x2C)) == 0xCAFEF00D
    assert bytes(model.templates[4][0x20:0x24]) == bytes.fromhex("10203040")


def test_key_staging_byte_order():
    model = km.KasaiModel()
    for index in range(4):
        model.write(km.KEY0 + 4 * index, int.from_bytes(KEY[4 * index:4 * index + 4], "big"))
    for index in range(3):
        model.write(km.SALT0 + 4 * index, int.from_bytes(SALT[4 * index:4 * index + 4], "big"))
    model.write(km.SSCI, 7)
    assert (bytes(model.staged_key), bytes(model.staged_salt)) == (KEY, SALT)
    assert bytes(model.staged_ssci) == SSCI_BYTES


def test_counters_set_by_write_and_wrap():
    model = km.KasaiModel()
    setup_stream(model, 0, pns={0: 1, 1: 1})
    model.write(km.FRAMES_SENT, km.MASK32)
    send(model, 0)
    assert model.read(km.FRAMES_SENT) == 0


def test_core_reset_keeps_memories():
    model = km.KasaiModel()
    setup_stream(model, 3, current_an=1, installs=(1, 2), pns={1: 77, 2: 1})
    send(model, 3)
    model.reset_core()
    assert stream_state(model, 3) == (0, False)
    assert model.read(km.stream_register(3, km.CTRL)) == 0
    assert model.read(km.FRAMES_SENT) == 0
    assert read_pn(model, 3, 1) == 78
    model.write(km.stream_register(3, km.CTRL), 14 << 8 | 1 << 16)
    model.write(km.stream_register(3, km.CTRL), 14 << 8 | 1 << 16 | 1)
    write64(model, km.stream_register(3, km.THRESHOLD_LO),
            km.stream_register(3, km.THRESHOLD_HI), 2**64 - 1)
    assert send(model, 3).pn == 78


# generated vectors

def test_cases_within_size_budget():
    files = [p for p in CASES.rglob("*.hex")]
    assert files, "no generated vectors in tests/cases"
    assert sum(p.stat().st_size for p in files) < 2_000_000
    for path in files:
        lines = path.read_text().splitlines()
        assert lines[0].startswith("// generated by ")
        words = [line for line in lines if line and not line.startswith("//")]
        assert int(words[0], 16) == len(words) - 1, path
