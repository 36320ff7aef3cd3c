"""Scales a picture down by a whole factor, averaging each square of pixels."""

import argparse

import numpy
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=3)
    arguments = parser.parse_args()

    picture = lay.PixelBuffer.read_png(arguments.source)
    width, height = picture.width() // arguments.factor, picture.height() // arguments.factor
    # A pixel buffer's bytes are its width and height, then one 32-bit word a pixel.
    pixels = numpy.frombuffer(picture.to_bytes()[8:], dtype=numpy.uint8).reshape(picture.height(), picture.width(), 4)
    pixels = pixels[:height * arguments.factor, :width * arguments.factor].astype(numpy.float32)
    pixels = pixels.reshape(height, arguments.factor, width, arguments.factor, 4).mean(axis=(1, 3))
    header = numpy.array([width, height], dtype=numpy.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + numpy.round(pixels).astype(numpy.uint8).tobytes()).write_png(arguments.target)


if __name__ == "__main__":
    main()
