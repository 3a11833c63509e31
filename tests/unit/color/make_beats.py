"""Window-column beats and expected RGB beats for the color path testbench."""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import gen_cases  # noqa: E402
import oropesa_model as model  # noqa: E402


def make_image(kind, width, height, generator):
    if kind == "random":
        return np.array([[generator.randrange(4096) for _ in range(width)] for _ in range(height)])
    if kind == "scene":
        scene_generator = np.random.default_rng(generator.randrange(1 << 30))
        planes = gen_cases.make_scene(scene_generator, height, width)
        return gen_cases.render(planes, 0x203040, 0, 0).astype(np.int64)
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    if kind == "ramp":
        return (37 * x + 151 * y) % 4096
    if kind == "stripes":
        return np.where((x // 3) % 2 + 0 * y, 4095, 0)
    if kind == "bars":
        return np.where((y // 2) % 2 + 0 * x, 4095, 17)
    if kind == "flat":
        return np.full((height, width), generator.randrange(4096))
    if kind == "full":
        return np.full((height, width), 4095)
    if kind == "edges":
        noise = np.array([[generator.randrange(64) for _ in range(width)] for _ in range(height)])
        return np.where(x + 2 * y > width // 2, 4095, noise)
    raise ValueError(kind)


def frame_beats(image, coef):
    height, width = image.shape
    rows = model.mirror(np.arange(-2, height + 2), height)
    expected = model.pack_rgb(model.demosaic(image, coef))
    stimulus = []
    results = []
    for y in range(height):
        window_rows = image[rows[y:y + 5]]
        for beat in range(width // 2):
            data = 0
            for half in range(2):
                for r in range(5):
                    data |= int(window_rows[r][2 * beat + half]) << (60 * half + 12 * r)
            sof = int(y == 0 and beat == 0)
            eol = int(beat == width // 2 - 1)
            eof = int(eol and y == height - 1)
            stimulus.append(data | (eof << 120) | (eol << 121) | (sof << 122) | (coef << 123) | (height << 147))
            results.append(int(expected[y * width // 2 + beat]) | (eol << 60) | (sof << 61))
    return stimulus, results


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
        model.check_geometry(width, height)
        if index % 3 == 0:
            coefficients = [generator.randrange(256) for _ in range(3)]
        elif index % 3 == 1:
            coefficients = [255, 255, 255]
        else:
            coefficients = [0, generator.randrange(256), 255]
        coef = coefficients[0] | (coefficients[1] << 8) | (coefficients[2] << 16)
        frame_stimulus, frame_expected = frame_beats(make_image(kind, width, height, generator), coef)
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
