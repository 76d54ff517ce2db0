#!/usr/bin/env python3
"""Writes the flash image and expected plaintext of the core smoke testbench."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import yarra_xip as model  # noqa: E402

# FIPS 197, Appendix C.1 key as KEY1, and a second key as KEY2
KEY1 = bytes(range(16))
KEY2 = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")

# Sequential run, then three more lines in set 0x05
LINES = list(range(0x00100, 0x00180)) + [0x00205, 0x00305, 0x00405]


def plaintext(line):
    state = (line * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF
    out = bytearray()
    for _ in range(32):
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        out.append(state >> 24)
    return bytes(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "keys.hex"), "w") as keys:
        for word in model.key_to_words(KEY1) + model.key_to_words(KEY2):
            keys.write(f"{word:08x}\n")

    # One record per line: line number, four ciphertext words, four plaintext words
    with open(os.path.join(args.out, "lines.hex"), "w") as image:
        for line in LINES:
            plain = plaintext(line)
            cipher = model.encrypt_line(KEY1, KEY2, line, plain)
            assert model.decrypt_line(KEY1, KEY2, line, cipher) == plain
            image.write(f"{line:016x}\n")
            for word in model.line_words(cipher) + model.line_words(plain):
                image.write(f"{word:016x}\n")


if __name__ == "__main__":
    main()
