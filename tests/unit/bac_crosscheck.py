import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import src_model  # noqa: E402


def read_lines(directory, name):
    with open(os.path.join(directory, name)) as handle:
        return [int(line, 16) for line in handle.read().split()]


def unpack_set(value):
    return [[(value >> (7 * index)) & 0x3F, (value >> (7 * index + 6)) & 1] for index in range(16)]


def main(directory, index):
    entries = read_lines(directory, "entries.hex")
    loads = read_lines(directory, "loads.hex")
    saves = read_lines(directory, "saves.hex")
    words = read_lines(directory, "words.hex")
    position = 0
    word_position = 0
    mismatches = 0
    for pass_index, load in enumerate(loads):
        contexts = unpack_set(load)
        encoder = src_model.Encoder()
        while True:
            entry = entries[position]
            position += 1
            residual = entry & 0x1FFFF
            residual -= (residual >> 16) << 17
            if entry >> 22:
                src_model.code_coefficient(encoder, contexts, residual, (entry >> 19) & 3, (entry >> 17) & 3)
            if (entry >> 21) & 1:
                break
        units = encoder.finish()
        expected = [src_model.data_word(index, number == len(units) - 1, unit) for number, unit in enumerate(units)]
        mismatches += int(expected != words[word_position:word_position + len(expected)])
        mismatches += int(unpack_set(saves[pass_index]) != contexts)
        word_position += len(expected)
    mismatches += int(word_position != len(words))
    print("passes %d words %d mismatches %d" % (len(loads), len(words), mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 2))
