#!/usr/bin/env python3
# ============================================================================
# test_model.py    Unit checks of the reference model
# ============================================================================

import os
import random
import re
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import termite_model as model
from termite_model import Command, Quad

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def exact_matrices():
    """BT.709 limited-range matrices for 10-bit samples, times 4096."""
    red_weight = Fraction(2126, 10000)
    blue_weight = Fraction(722, 10000)
    green_weight = 1 - red_weight - blue_weight
    luma_range = Fraction(876, 1023)
    chroma_range = Fraction(896, 1023)
    blue_scale = 2 * (1 - blue_weight)
    red_scale = 2 * (1 - red_weight)

    forward = [
        [red_weight * luma_range, green_weight * luma_range, blue_weight * luma_range],
        [-red_weight / blue_scale * chroma_range, -green_weight / blue_scale * chroma_range, chroma_range / 2],
        [chroma_range / 2, -green_weight / red_scale * chroma_range, -blue_weight / red_scale * chroma_range],
    ]
    luma_gain = 1 / luma_range
    inverse = [
        [luma_gain, red_scale / chroma_range],
        [luma_gain, -blue_scale * blue_weight / green_weight / chroma_range,
         -red_scale * red_weight / green_weight / chroma_range],
        [luma_gain, blue_scale / chroma_range],
    ]
    return ([[value * 4096 for value in row] for row in forward],
            [[value * 4096 for value in row] for row in inverse])


def model_matrices():
    forward = [
        [model.Y_RED, model.Y_GREEN, model.Y_BLUE],
        [model.CB_RED, model.CB_GREEN, model.CB_BLUE],
        [model.CR_RED, model.CR_GREEN, model.CR_BLUE],
    ]
    inverse = [
        [model.LUMA_SCALE, model.RED_CR],
        [model.LUMA_SCALE, model.GREEN_CB, model.GREEN_CR],
        [model.LUMA_SCALE, model.BLUE_CB],
    ]
    return forward, inverse


# ============================================================================
# Constants
# ============================================================================

def test_constants_against_bt709():
    exact_forward, exact_inverse = exact_matrices()
    forward, inverse = model_matrices()

    # Luma row and inverse matrix, nearest integer
    for exact_row, row in zip([exact_forward[0]] + exact_inverse, [forward[0]] + inverse):
        for exact, value in zip(exact_row, row):
            assert abs(exact - value) <= Fraction(1, 2), (value, float(exact))

    # Chroma rows, one constant moved by one so that the row sums to 0
    for exact_row, row in zip(exact_forward[1:], forward[1:]):
        assert sum(row) == 0, row
        errors = [abs(exact - round(exact)) for exact in exact_row]
        worst = errors.index(max(errors))
        for index, (exact, value) in enumerate(zip(exact_row, row)):
            if index == worst:
                assert abs(exact - value) < 1, (value, float(exact))
            else:
                assert value == round(exact), (value, float(exact))


def test_constants_match_package():
    path = os.path.join(REPOSITORY, "rtl", "termite_rop_pkg.sv")
    if not os.path.exists(path):
        return
    with open(path) as stream:
        text = stream.read()
    constants = dict((name, int(value)) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", text))
    for name in ["Y_RED", "Y_GREEN", "Y_BLUE", "CB_RED", "CB_GREEN", "CB_BLUE", "CR_RED", "CR_GREEN", "CR_BLUE",
                 "LUMA_SCALE", "RED_CR", "GREEN_CB", "GREEN_CR", "BLUE_CB",
                 "LUMA_MIN", "LUMA_MAX", "CHROMA_MIN", "CHROMA_MAX", "CHROMA_ZERO"]:
        assert constants[name] == getattr(model, name), name


# ============================================================================
# Arithmetic
# ============================================================================

def test_grey_stays_grey():
    for luma in range(64, 941):
        red, green, blue = model.inverse(luma, 512, 512)
        assert red == green == blue
        assert model.forward_luma(red, green, blue) == luma
        assert model.forward_chroma([(red, green, blue)] * 4, 0, 0, 0) == (512, 512)
    for level in range(1024):
        assert model.forward_chroma([(level, level, level)] * 4, 0, 0, 0) == (512, 512)


def test_black_and_white_round_trip():
    assert model.inverse(64, 512, 512) == (0, 0, 0)
    assert model.inverse(940, 512, 512) == (1023, 1023, 1023)
    assert model.forward_luma(0, 0, 0) == 64
    assert model.forward_luma(1023, 1023, 1023) == 940


def test_blend_endpoints():
    for source in range(0, 1024, 31):
        for destination in range(0, 1024, 29):
            assert model.blend(source, destination, 0) == destination
            assert model.blend(source, destination, 1023) == source
            for alpha in (1, 255, 256, 511, 512, 513, 1022):
                out = model.blend(source, destination, alpha)
                assert 0 <= out <= 1023
                assert min(source, destination) <= out <= max(source, destination)


def test_primaries_reach_chroma_limits():
    assert model.forward_chroma([(0, 0, 1023)] * 4, 0, 0, 0)[0] == 960
    assert model.forward_chroma([(1023, 1023, 0)] * 4, 0, 0, 0)[0] == 64
    assert model.forward_chroma([(1023, 0, 0)] * 4, 0, 0, 0)[1] == 960
    assert model.forward_chroma([(0, 1023, 1023)] * 4, 0, 0, 0)[1] == 64


def test_review_out_of_gamut_example():
    # A full round trip of the site (64, 512, 960) clamps green and moves it
    red, green, blue = model.inverse_unclamped(64, 512, 960)
    assert green == -239
    colour = model.inverse(64, 512, 960)
    assert model.forward_luma(*colour) == 211
    assert model.forward_chroma([colour] * 4, 0, 0, 0) == (431, 865)

    # The model keeps the site when no pixel is covered
    buffer = model.TileBuffer()
    stored = random.Random(1)
    for sram in range(3):
        buffer.words[sram] = [stored.getrandbits(64) for _ in range(128)]
    buffer.words[model.LUMA_EVEN][0] = 0x0003_1001_1002_1003
    buffer.words[model.LUMA_ODD][0] = 0x0004_1005_1006_1007
    buffer.words[model.CHROMA][0] = (960 << 6 | 0x15) << 16 | (512 << 6 | 0x2A)
    before = [list(words) for words in buffer.words]
    model.render_quad(buffer, Quad((1023,) * 4, (1023,) * 4, (1023,) * 4, (0, 1023, 1023, 1023), 0x1, 0, 0))
    assert buffer.words == before

    # A covered pixel leaves the other three pixels as they were
    model.render_quad(buffer, Quad((0,) * 4, (0,) * 4, (0,) * 4, (1023, 0, 0, 0), 0xF, 0, 0))
    assert buffer.words[model.LUMA_EVEN][0] >> 16 == before[model.LUMA_EVEN][0] >> 16
    assert buffer.words[model.LUMA_EVEN][0] & 0xFFFF == 64 << 6
    assert buffer.words[model.LUMA_ODD][0] == before[model.LUMA_ODD][0]
    cb = model.lane_value(buffer.words[model.CHROMA][0], 0)
    cr = model.lane_value(buffer.words[model.CHROMA][0], 1)
    assert (cb, cr) == (512, 512 + ((3 * 4096 * 448 + 8192) >> 14))


def test_opaque_equals_blend_at_full_alpha():
    generator = random.Random(2)
    for _ in range(200):
        channels = [tuple(generator.randint(0, 1023) for _ in range(4)) for _ in range(3)]
        colours = [(channels[0][p], channels[1][p], channels[2][p]) for p in range(4)]
        site = [generator.getrandbits(64) for _ in range(3)]
        buffer = model.TileBuffer()
        for sram in range(3):
            buffer.words[sram][9] = site[sram]
        quad = Quad(*channels, (1023,) * 4, 0xF, 3, 1)
        assert quad.opaque()
        model.render_quad(buffer, quad)

        # Source colour written, other site of the word untouched
        assert buffer.words[0][9] & 0xFFFF_FFFF == site[0] & 0xFFFF_FFFF
        assert (model.lane_value(buffer.words[2][9], 2), model.lane_value(buffer.words[2][9], 3)) \
            == model.forward_chroma(colours, 0, 0, 0)
        for pixel in range(4):
            assert model.lane_value(buffer.words[pixel // 2][9], 2 + pixel % 2) == model.forward_luma(*colours[pixel])

        # The blend at alpha 1023 gives the source whatever the destination
        for pixel in range(4):
            stored = model.lane_value(site[pixel // 2], 2 + pixel % 2)
            destination = model.inverse(stored, model.lane_value(site[2], 2), model.lane_value(site[2], 3))
            assert tuple(model.blend(colours[pixel][c], destination[c], 1023) for c in range(3)) == colours[pixel]


# ============================================================================
# Memory and tile buffers
# ============================================================================

def random_memory(seed: int, commands):
    generator = random.Random(seed)
    memory = {}
    for command in commands:
        for plane, row in model.row_order():
            address = model.row_address(command, plane, row)
            for beat in range(2):
                memory[(address >> 5) + beat] = generator.getrandbits(256)
    return memory


def test_load_then_drain_returns_memory():
    command = Command(luma_base=0x1000, chroma_base=0x8000, pitch=320, tile_x=2, tile_y=1)
    memory = random_memory(3, [command])
    quiet = Quad((0,) * 4, (0,) * 4, (0,) * 4, (0,) * 4, 0xF, 4, 4, last=True)
    result = model.run(memory, [command], [quiet])[0]
    expected = []
    for plane, row in model.row_order():
        address = model.row_address(command, plane, row)
        expected += [memory[address >> 5], memory[(address >> 5) + 1]]
    assert result.beats == expected
    assert result.fields == (0x1000 + 32 * 320 + 128) >> 6 | ((0x8000 + 16 * 320 + 128) >> 6) << 34 \
        | 5 << 68 | 2 << 78 | 1 << 86


def drained_rows(beats):
    """Drained tile as 64-byte rows, luma rows 0 to 31 then chroma rows 0 to 15."""
    rows = {}
    for index, (plane, row) in enumerate(model.row_order()):
        data = beats[2 * index] | beats[2 * index + 1] << 256
        rows[32 * plane + row] = data.to_bytes(64, "little")
    return [rows[index] for index in range(48)]


def test_quad_writes_its_own_bytes():
    generator = random.Random(4)
    command = Command(luma_base=0x2000, chroma_base=0x9000, pitch=256, tile_x=1, tile_y=0)
    memory = random_memory(6, [command])
    quiet = Quad((0,) * 4, (0,) * 4, (0,) * 4, (0,) * 4, 0, 0, 0, last=True)
    before = drained_rows(model.run(memory, [command], [quiet])[0].beats)
    for _ in range(100):
        x, y = generator.randint(0, 15), generator.randint(0, 15)
        colours = [tuple(generator.randint(0, 1023) for _ in range(3)) for _ in range(4)]
        quad = Quad(*[tuple(colour[channel] for colour in colours) for channel in range(3)], (1023,) * 4, 0xF, x, y,
                    last=True)
        after = drained_rows(model.run(memory, [command], [quad])[0].beats)

        # Pixel p at column 2x + p mod 2 and row 2y + p / 2, Cb then Cr of site x
        expected = [bytearray(row) for row in before]
        for pixel in range(4):
            value = model.forward_luma(*colours[pixel]) << 6
            expected[2 * y + pixel // 2][4 * x + 2 * (pixel % 2):4 * x + 2 * (pixel % 2) + 2] = value.to_bytes(2, "little")
        cb, cr = model.forward_chroma(colours, 0, 0, 0)
        expected[32 + y][4 * x:4 * x + 4] = (cb << 6 | cr << 22).to_bytes(4, "little")
        assert after == [bytes(row) for row in expected], (x, y)


def test_reuse_and_reload():
    frame = dict(luma_base=0, chroma_base=0x40000, pitch=512)
    tiles = [Command(tile_x=index, tile_y=0, **frame) for index in range(3)]
    x_tile, y_tile, z_tile = tiles
    commands = [x_tile, x_tile, y_tile, x_tile, y_tile, z_tile, x_tile]
    memory = random_memory(5, tiles)
    quads = [Quad((900,) * 4, (100,) * 4, (400,) * 4, (600,) * 4, 0xF, 1, 1, last=True) for _ in commands]
    results = model.run(memory, commands, quads)
    assert [result.reused for result in results] == [False, True, False, True, True, False, False]

    # A reload from memory repeats the first result
    assert results[6].beats == results[0].beats
    assert results[3].beats != results[0].beats


# ============================================================================
# Fabric error registers
# ============================================================================

def test_error_tile_register():
    frame = dict(luma_base=0, chroma_base=0x40000, pitch=512)
    first, second, third = [Command(tile_x=x, tile_y=5, **frame) for x in (2, 3, 4)]
    register = model.ErrorTile()
    assert register.value() == 0

    # First error names its tile, later ones set MULTIPLE only
    register.error(first)
    assert (register.fabric_error, register.value()) == (True, 0x0502)
    register.error(second)
    register.error(third)
    assert register.value() == 0x1_0502

    # A clear keeps the tile and clears MULTIPLE, an error meeting a clear wins
    register.clear()
    assert (register.fabric_error, register.value()) == (False, 0x0502)
    register.error(second)
    register.error(third)
    register.error(first, with_clear=True)
    assert (register.fabric_error, register.value()) == (True, 0x0502)

    # A core reset keeps the register, a cfg reset clears it
    register.error(third)
    register.core_reset()
    assert register.value() == 0x1_0502
    register.cfg_reset()
    assert (register.fabric_error, register.value()) == (False, 0)


def test_error_script_events():
    frame = dict(luma_base=0, chroma_base=0x40000, pitch=512)
    commands = [Command(tile_x=x, tile_y=1, **frame) for x in range(4)] + [Command(tile_x=2, tile_y=1, **frame)]
    faults = [0x0002, 0, 0x5F03, 0x0002, 0x5F03]
    step = model.Step
    steps = [step(model.STEP_COMMAND, 0), step(model.STEP_COMMAND, 1), step(model.STEP_WAIT_DRAIN, 1),
             step(model.STEP_EXPECT), step(model.STEP_CLEAR), step(model.STEP_EXPECT),
             step(model.STEP_COMMAND, 2), step(model.STEP_WAIT_DRAIN, 2), step(model.STEP_EXPECT),
             step(model.STEP_COMMAND, 4), step(model.STEP_WAIT_DRAIN, 4), step(model.STEP_EXPECT),
             step(model.STEP_COMMAND, 3), step(model.STEP_CORE_RESET, 3, 40), step(model.STEP_EXPECT),
             step(model.STEP_CLEAR), step(model.STEP_EXPECT)]
    results = model.error_script(commands, faults, steps)
    expected = [(result.fabric_error, result.error_tile) for result in results if result.opcode == model.STEP_EXPECT]

    # Command 4 reuses the buffer of command 2 and loads nothing. The load
    # of command 3 is cut by the core reset.
    assert expected == [(True, 0x0100), (False, 0x0100), (True, 0x0102), (True, 0x0102), (True, 0x0102),
                        (False, 0x0102)]

    # Register steps while a faulty load may complete are refused
    try:
        model.error_script(commands, faults, [step(model.STEP_COMMAND, 0), step(model.STEP_EXPECT)])
    except ValueError:
        pass
    else:
        raise AssertionError("a read during a faulty load was accepted")


# ============================================================================
# Written cases
# ============================================================================

def read_hex(path: str):
    lines = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                lines.append(line)
    return lines


def read_memory(path: str):
    memory = {}
    index = 0
    for line in read_hex(path):
        if line.startswith("@"):
            index = int(line[1:], 16)
            continue
        memory[index] = int(line, 16)
        index += 1
    return memory


def test_written_cases_match_model():
    cases = os.path.join(REPOSITORY, "tests", "cases")
    if not os.path.isdir(cases):
        return
    for name in sorted(os.listdir(cases)):
        directory = os.path.join(cases, name)
        if not os.path.isdir(directory):
            continue
        meta = [int(line, 16) for line in read_hex(os.path.join(directory, "meta.hex"))]
        memory = read_memory(os.path.join(directory, "memory.hex"))
        commands = [model.unpack_command(int(line, 16)) for line in read_hex(os.path.join(directory, "commands.hex"))]
        quads = [model.unpack_quad(int(line, 16)) for line in read_hex(os.path.join(directory, "quads.hex"))]
        drain = [int(line, 16) for line in read_hex(os.path.join(directory, "drain.hex"))]
        fields = [int(line, 16) for line in read_hex(os.path.join(directory, "tiles.hex"))]

        assert meta == [len(commands), len(quads), 96 * len(commands)], name
        assert max(memory) < 1 << 16, name
        results = model.run(memory, commands, quads)
        assert drain == [beat for result in results for beat in result.beats], name
        assert fields == [result.fields for result in results], name

        # Register values expected by the steps of an error register case
        script = os.path.join(directory, "script.hex")
        if os.path.exists(script):
            faults = [int(line, 16) for line in read_hex(os.path.join(directory, "faults.hex"))]
            lines = [int(line, 16) for line in read_hex(script)]
            steps = [model.Step(line >> 56, (line >> 48) & 0xFF, (line >> 40) & 0xFF) for line in lines]
            written = [result.pack() for result in model.error_script(commands, faults, steps)]
            assert written == lines, name


def main() -> int:
    failures = 0
    for name, function in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            function()
            print(f"pass  {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {name}: {type(error).__name__} {error}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
