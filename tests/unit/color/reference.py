"""Window-column beats and expected RGB beats for the color path testbench."""

import argparse
import random

PATTERN = (
    ("B", "G", "R", "G"),
    ("G", "IR", "G", "IR"),
    ("R", "G", "B", "G"),
    ("G", "IR", "G", "IR"),
)
PLANES = ("R", "G", "B", "IR")


def mirror(position, size):
    if position < 0:
        return -position
    if position >= size:
        return 2 * (size - 1) - position
    return position


def mean(values):
    shift = {1: 0, 2: 1, 4: 2}[len(values)]
    return sum(values) >> shift


def estimates(image, width, height, x, y):
    def read(dx, dy):
        column = mirror(x + dx, width)
        row = mirror(y + dy, height)
        return image[row][column], PATTERN[row % 4][column % 4]

    centre_value, centre_color = read(0, 0)
    gradient_h = abs(read(-1, 0)[0] - read(1, 0)[0]) + abs(read(-2, 0)[0] - read(2, 0)[0])
    gradient_v = abs(read(0, -1)[0] - read(0, 1)[0]) + abs(read(0, -2)[0] - read(0, 2)[0])

    result = {}
    for plane in PLANES:
        if centre_color == plane:
            result[plane] = centre_value
            continue
        row_set = [read(dx, 0)[0] for dx in (-2, -1, 1, 2) if read(dx, 0)[1] == plane]
        column_set = [read(0, dy)[0] for dy in (-2, -1, 1, 2) if read(0, dy)[1] == plane]
        diagonal_set = [read(dx, dy)[0] for dx in (-1, 1) for dy in (-1, 1) if read(dx, dy)[1] == plane]
        assert len(row_set) <= 2 and len(column_set) <= 2 and len(diagonal_set) in (0, 2, 4)
        if row_set and column_set:
            if gradient_h < gradient_v:
                result[plane] = mean(row_set)
            elif gradient_v < gradient_h:
                result[plane] = mean(column_set)
            else:
                result[plane] = (mean(row_set) + mean(column_set)) >> 1
        elif row_set:
            result[plane] = mean(row_set)
        elif column_set:
            result[plane] = mean(column_set)
        elif diagonal_set:
            result[plane] = mean(diagonal_set)
        else:
            result[plane] = centre_value
    return result


def rgb_pixel(image, width, height, x, y, coefficients):
    estimate = estimates(image, width, height, x, y)
    infrared = estimate["IR"]
    packed = 0
    for plane, k in zip(("R", "G", "B"), coefficients):
        corrected = max(0, estimate[plane] - ((k * infrared) >> 8))
        packed = (packed << 10) | (corrected >> 2)
    return packed


def make_image(kind, width, height, generator):
    if kind == "random":
        return [[generator.randrange(4096) for _ in range(width)] for _ in range(height)]
    if kind == "ramp":
        return [[(37 * x + 151 * y) % 4096 for x in range(width)] for y in range(height)]
    if kind == "stripes":
        return [[4095 if (x // 3) % 2 else 0 for x in range(width)] for y in range(height)]
    if kind == "bars":
        return [[4095 if (y // 2) % 2 else 17 for x in range(width)] for y in range(height)]
    if kind == "flat":
        value = generator.randrange(4096)
        return [[value] * width for _ in range(height)]
    if kind == "full":
        return [[4095] * width for _ in range(height)]
    if kind == "edges":
        return [[4095 if x + 2 * y > width // 2 else generator.randrange(64) for x in range(width)] for y in range(height)]
    raise ValueError(kind)


def frame_beats(image, width, height, coefficients):
    coefficient_word = coefficients[0] | (coefficients[1] << 8) | (coefficients[2] << 16)
    stimulus = []
    expected = []
    for y in range(height):
        for beat in range(width // 2):
            data = 0
            for half in range(2):
                column = 2 * beat + half
                for r in range(5):
                    value = image[mirror(y - 2 + r, height)][column]
                    data |= value << (60 * half + 12 * r)
            sof = int(y == 0 and beat == 0)
            eol = int(beat == width // 2 - 1)
            eof = int(eol and y == height - 1)
            word = data | (eof << 120) | (eol << 121) | (sof << 122)
            word |= (coefficient_word << 123) | (height << 147)
            stimulus.append(word)

            even = rgb_pixel(image, width, height, 2 * beat, y, coefficients)
            odd = rgb_pixel(image, width, height, 2 * beat + 1, y, coefficients)
            expected.append(even | (odd << 30) | (eol << 60) | (sof << 61))
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", required=True, help="comma-separated WIDTHxHEIGHT:kind")
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    stimulus = []
    expected = []
    for index, item in enumerate(arguments.frames.split(",")):
        size, kind = item.split(":")
        width, height = (int(value) for value in size.split("x"))
        if index % 3 == 0:
            coefficients = [generator.randrange(256) for _ in range(3)]
        elif index % 3 == 1:
            coefficients = [255, 255, 255]
        else:
            coefficients = [0, generator.randrange(256), 255]
        image = make_image(kind, width, height, generator)
        frame_stimulus, frame_expected = frame_beats(image, width, height, coefficients)
        stimulus += frame_stimulus
        expected += frame_expected

    if arguments.corrupt:
        expected[len(expected) // 2] ^= 1 << 35

    with open(arguments.stimulus, "w") as handle:
        handle.writelines(f"{word:040x}\n" for word in stimulus)
    with open(arguments.expected, "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in expected)
    print(f"{len(stimulus)} input beats, {len(expected)} output beats")


if __name__ == "__main__":
    main()
