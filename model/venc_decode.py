# ----------------------------------------------------------------------
# venc_decode.py   decoder of the venc output stream
# ----------------------------------------------------------------------

from venc_model import COMPONENT, LEVEL_LIMIT, MAX_BUDGET, MIN_BUDGET


class StreamError(Exception):
    pass


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def read(self, count):
        value = 0
        for _ in range(count):
            index, bit = divmod(self.position, 32)
            if index >= len(self.words):
                raise StreamError("code runs past the slice's code words")
            value = value << 1 | (self.words[index] >> (31 - bit)) & 1
            self.position += 1
        return value

    def se(self):
        zeros = 0
        while self.read(1) == 0:
            zeros += 1
            if zeros > 12:
                raise StreamError("Exp-Golomb prefix too long")
        k = (1 << zeros | self.read(zeros)) - 1
        return (k + 1) // 2 if k & 1 else -(k // 2)


def decode_macroblock(reader, predictors):
    mode = reader.read(1)
    step = reader.read(5)
    if mode:
        if step:
            raise StreamError("fallback macroblock with a non-zero step")
        dcs = []
        for _ in range(8):
            value = reader.read(10)
            dcs.append(value - 1024 if value & 512 else value)
        return {"mode": 1, "step": 0, "levels": dcs}

    levels = []
    for b in range(8):
        block = []
        for p in range(32):
            if p == 0:
                component = COMPONENT[b]
                predictors[component] += reader.se()
                block += [predictors[component], reader.se()]
            elif reader.read(1):
                block += [reader.se(), reader.se()]
            else:
                block += [0, 0]
        if max(abs(level) for level in block) > LEVEL_LIMIT:
            raise StreamError("level out of range")
        levels.append(block)
    return {"mode": 0, "step": step, "levels": levels}


def decode_slice(words):
    header = words[0]
    budget = (header >> 9) & 0x1FF
    code_words = header & 0x1FF
    if not MIN_BUDGET <= budget <= MAX_BUDGET or code_words > budget - 1:
        raise StreamError(f"bad slice header {header:08x}")
    if len(words) < budget:
        raise StreamError("stream ends inside a slice")

    reader = BitReader(words[1:1 + code_words])
    predictors = [0, 0, 0]
    macroblocks = [decode_macroblock(reader, predictors) for _ in range(4)]
    if (reader.position + 31) // 32 != code_words:
        raise StreamError("code word count does not match the header")
    if reader.read(32 * code_words - reader.position):
        raise StreamError("last code word not padded with zeros")
    if any(words[1 + code_words:budget]):
        raise StreamError("non-zero padding word")
    return {"first": header >> 31, "number": (header >> 18) & 0x1FFF, "budget": budget,
            "code_words": code_words, "macroblocks": macroblocks}


def decode_stream(words):
    slices = []
    index = 0
    while index < len(words):
        decoded = decode_slice(words[index:])
        slices.append(decoded)
        index += decoded["budget"]
    return slices
