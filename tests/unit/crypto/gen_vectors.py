#!/usr/bin/env python3
"""Write the expected values for the cipher unit testbenches.

Every 128-bit value is written as one hex word per line with byte j of the
block at bits 8j+7..8j, which is the vector order of the RTL.
"""

import argparse
import os
import random

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes


def aes_encrypt(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def aes_decrypt(key, block):
    decryptor = Cipher(algorithms.AES(key), modes.ECB()).decryptor()
    return decryptor.update(block) + decryptor.finalize()


def xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def times_alpha(tweak):
    """IEEE 1619, Section 5.2, on the little-endian tweak."""
    value = int.from_bytes(tweak, "little") << 1
    if value >> 128:
        value ^= (1 << 128) | 0x87
    return value.to_bytes(16, "little")


def word(block):
    return "%032x" % int.from_bytes(block, "little")


def sbox_tables():
    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            a <<= 1
            if a & 0x100:
                a ^= 0x11B
            b >>= 1
        return product

    inverse = [0] * 256
    for x in range(1, 256):
        for y in range(1, 256):
            if multiply(x, y) == 1:
                inverse[x] = y
                break
    sbox = [0] * 256
    for x in range(256):
        b = inverse[x]
        s = 0x63
        for i in range(8):
            bit = (b >> i) ^ (b >> ((i + 4) % 8)) ^ (b >> ((i + 5) % 8))
            bit ^= (b >> ((i + 6) % 8)) ^ (b >> ((i + 7) % 8))
            s ^= (bit & 1) << i
        sbox[x] = s
    inv_sbox = [0] * 256
    for x in range(256):
        inv_sbox[sbox[x]] = x
    return sbox, inv_sbox


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # S-box tables (FIPS 197, Section 5.1.1)
    sbox, inv_sbox = sbox_tables()
    assert sbox[0x53] == 0xED
    with open(os.path.join(args.out, "sbox.hex"), "w") as f:
        f.writelines("%02x\n" % v for v in sbox)
    with open(os.path.join(args.out, "inv_sbox.hex"), "w") as f:
        f.writelines("%02x\n" % v for v in inv_sbox)

    # Decrypt engine: key, ciphertext, tweak, plaintext per block. Keys change
    # every few blocks, so the bench reloads them between bursts.
    records = []
    while len(records) < 400:
        key = rng.randbytes(16)
        for _ in range(rng.randint(1, 12)):
            tweak = rng.randbytes(16)
            ciphertext = rng.randbytes(16)
            plaintext = xor(aes_decrypt(key, xor(ciphertext, tweak)), tweak)
            records.append((key, ciphertext, tweak, plaintext))
    records = records[:400]
    with open(os.path.join(args.out, "engine.hex"), "w") as f:
        for record in records:
            f.writelines(word(v) + "\n" for v in record)

    # Tweaks of both blocks of IEEE 1619, Annex B, XTS-AES-128 Vectors 1 to 3
    with open(os.path.join(args.out, "xts_tweak.hex"), "w") as f:
        for key2, sequence in ((0x00, 0), (0x22, 0x3333333333), (0x22, 0x3333333333)):
            tweak = aes_encrypt(bytes([key2] * 16), sequence.to_bytes(16, "little"))
            f.write(word(tweak) + "\n")
            f.write(word(times_alpha(tweak)) + "\n")

    # Tweak encryptor: key, line, tweak. The FIPS 197 key and the all-zero key
    # of the XTS vectors come first, then random keys.
    records = []
    for key in (bytes(range(16)), bytes(16)):
        for line in (0, 1, 0x2A5A5, (1 << 19) - 1):
            block = line.to_bytes(16, "little")
            records.append((key, block, aes_encrypt(key, block)))
    while len(records) < 300:
        key = rng.randbytes(16)
        for _ in range(rng.randint(1, 12)):
            line = rng.getrandbits(19)
            if rng.random() < 0.1:
                line = rng.choice([0, (1 << 19) - 1])
            block = line.to_bytes(16, "little")
            records.append((key, block, aes_encrypt(key, block)))
    records = records[:300]
    with open(os.path.join(args.out, "tweak.hex"), "w") as f:
        for record in records:
            f.writelines(word(v) + "\n" for v in record)


if __name__ == "__main__":
    main()
