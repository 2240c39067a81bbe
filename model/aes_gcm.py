"""AES-128 encryption and GCM, written out step by step so that they can be read
against FIPS 197 and the GCM specification."""

from functools import lru_cache

BLOCK_BYTES = 16
ROUNDS = 10


# field arithmetic in GF(2^8)

def xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def gf256_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = xtime(a)
        b >>= 1
    return product


def gf256_inverse(value):
    # value^254 is the inverse for every non-zero value, and 0 maps to 0 as AES wants
    result = 1
    for _ in range(254):
        result = gf256_multiply(result, value)
    return result


def rotate_byte_left(value, count):
    return ((value << count) | (value >> (8 - count))) & 0xFF


def make_sbox():
    sbox = []
    for value in range(256):
        inverse = gf256_inverse(value)
        affine = inverse
        for count in range(1, 5):
            affine ^= rotate_byte_left(inverse, count)
        sbox.append(affine ^ 0x63)
    return tuple(sbox)


SBOX = make_sbox()


# key expansion

def expand_key(key):
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    round_constant = 1
    for i in range(4, 4 * (ROUNDS + 1)):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= round_constant
            round_constant = xtime(round_constant)
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])
    return words


def round_keys(key):
    words = expand_key(key)
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(ROUNDS + 1)]


# round steps on a state held as 16 bytes in input order (column major)

def sub_bytes(state):
    return [SBOX[b] for b in state]


def shift_rows(state):
    return [state[row + 4 * ((column + row) % 4)]
            for column in range(4) for row in range(4)]


def mix_columns(state):
    out = []
    for column in range(4):
        a0, a1, a2, a3 = state[4 * column:4 * column + 4]
        out += [
            xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
            xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3),
        ]
    return [b & 0xFF for b in out]


def add_round_key(state, key):
    return [a ^ b for a, b in zip(state, key)]


@lru_cache(maxsize=256)
def cached_round_keys(key):
    return round_keys(key)


def encrypt_block(key, block):
    keys = cached_round_keys(bytes(key))
    state = add_round_key(list(block), keys[0])
    for round_index in range(1, ROUNDS + 1):
        state = sub_bytes(state)
        state = shift_rows(state)
        if round_index != ROUNDS:
            state = mix_columns(state)
        state = add_round_key(state, keys[round_index])
    return bytes(state)


# GHASH, with block bit 0 (the leftmost) as the most significant bit of an integer

GHASH_REDUCTION = 0xE1 << 120


def gf128_multiply(x, y):
    product = 0
    value = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= value
        if value & 1:
            value = (value >> 1) ^ GHASH_REDUCTION
        else:
            value >>= 1
    return product


def pad_to_blocks(data):
    remainder = len(data) % BLOCK_BYTES
    if remainder:
        data = data + bytes(BLOCK_BYTES - remainder)
    return [data[i:i + BLOCK_BYTES] for i in range(0, len(data), BLOCK_BYTES)]


def ghash(hash_key, aad, ciphertext):
    h = int.from_bytes(hash_key, "big")
    length_block = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    blocks = pad_to_blocks(aad) + pad_to_blocks(ciphertext) + [length_block]
    accumulator = 0
    for block in blocks:
        accumulator = gf128_multiply(accumulator ^ int.from_bytes(block, "big"), h)
    return accumulator.to_bytes(16, "big")


# GCM with a 96-bit IV

def counter_block(iv, counter):
    return iv + (counter & 0xFFFFFFFF).to_bytes(4, "big")


def hash_subkey(key):
    return encrypt_block(key, bytes(16))


def gcm_encrypt(key, iv, plaintext, aad):
    if len(iv) != 12:
        raise ValueError("only 96-bit IVs are modelled")
    j0 = counter_block(iv, 1)

    ciphertext = bytearray()
    for index, start in enumerate(range(0, len(plaintext), BLOCK_BYTES)):
        keystream = encrypt_block(key, counter_block(iv, index + 2))
        chunk = plaintext[start:start + BLOCK_BYTES]
        ciphertext += bytes(p ^ k for p, k in zip(chunk, keystream))
    ciphertext = bytes(ciphertext)

    digest = ghash(hash_subkey(key), aad, ciphertext)
    tag = bytes(a ^ b for a, b in zip(digest, encrypt_block(key, j0)))
    return ciphertext, tag


# GCM-AES-XPN-128 of one frame

def xpn_iv(salt, ssci, pn):
    if len(salt) != 12 or len(ssci) != 4:
        raise ValueError("salt is 12 bytes and SSCI 4 bytes")
    nonce = ssci + (pn & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "big")
    return bytes(a ^ b for a, b in zip(salt, nonce))


def xpn_protect(key, salt, ssci, pn, aad, plaintext):
    return gcm_encrypt(key, xpn_iv(salt, ssci, pn), plaintext, aad)
