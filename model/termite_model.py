#!/usr/bin/env python3
# ============================================================================
# termite_model.py    Bit-exact reference model of Termite-ROP
# ============================================================================

from dataclasses import dataclass, field
from typing import Dict, List, Optional, Tuple

# Forward matrix, 12 fractional bits
Y_RED = 746
Y_GREEN = 2509
Y_BLUE = 253
CB_RED = -411
CB_GREEN = -1383
CB_BLUE = 1794
CR_RED = 1794
CR_GREEN = -1629
CR_BLUE = -165

# Inverse matrix, 12 fractional bits
LUMA_SCALE = 4783
RED_CR = 7365
GREEN_CB = -876
GREEN_CR = -2189
BLUE_CB = 8678

# Video range
LUMA_MIN = 64
LUMA_MAX = 940
CHROMA_MIN = 64
CHROMA_MAX = 960
CHROMA_ZERO = 512
COMPONENT_MAX = 1023

# Tile and memory geometry
ADDRESS_MASK = (1 << 40) - 1
TILE_BEATS = 96
SRAM_WORDS = 128
LUMA_EVEN = 0
LUMA_ODD = 1
CHROMA = 2


@dataclass
class Command:
    luma_base: int
    chroma_base: int
    pitch: int
    tile_x: int
    tile_y: int

    def luma_row_address(self, row: int) -> int:
        return (self.luma_base + (32 * self.tile_y + row) * self.pitch + 64 * self.tile_x) & ADDRESS_MASK

    def chroma_row_address(self, row: int) -> int:
        return (self.chroma_base + (16 * self.tile_y + row) * self.pitch + 64 * self.tile_x) & ADDRESS_MASK

    def identity(self) -> Tuple[int, int, int]:
        return (self.luma_row_address(0), self.chroma_row_address(0), self.pitch)


@dataclass
class Quad:
    red: Tuple[int, int, int, int]
    green: Tuple[int, int, int, int]
    blue: Tuple[int, int, int, int]
    alpha: Tuple[int, int, int, int]
    mask: int
    x: int
    y: int
    last: bool = False

    def covered(self, pixel: int) -> bool:
        return bool((self.mask >> pixel) & 1) and self.alpha[pixel] != 0

    def opaque(self) -> bool:
        return self.mask == 0xF and all(alpha == COMPONENT_MAX for alpha in self.alpha)


@dataclass
class TileResult:
    command: Command
    fields: int
    beats: List[int]
    reused: bool


@dataclass
class TileBuffer:
    identity: Optional[Tuple[int, int, int]] = None
    words: List[List[int]] = field(default_factory=lambda: [[0] * SRAM_WORDS for _ in range(3)])


# ============================================================================
# Arithmetic
# ============================================================================

def clamp(low: int, high: int, value: int) -> int:
    return max(low, min(high, value))


def inverse_unclamped(luma: int, cb: int, cr: int) -> Tuple[int, int, int]:
    y_term = LUMA_SCALE * (luma - 64)
    cb_term = cb - CHROMA_ZERO
    cr_term = cr - CHROMA_ZERO

    # Python >> on negative integers is floor division, the arithmetic shift
    red = (y_term + RED_CR * cr_term + 2048) >> 12
    green = (y_term + GREEN_CB * cb_term + GREEN_CR * cr_term + 2048) >> 12
    blue = (y_term + BLUE_CB * cb_term + 2048) >> 12
    return red, green, blue


def inverse(luma: int, cb: int, cr: int) -> Tuple[int, int, int]:
    return tuple(clamp(0, COMPONENT_MAX, value) for value in inverse_unclamped(luma, cb, cr))


def blend(source: int, destination: int, alpha: int) -> int:
    scaled_alpha = alpha + (alpha >> 9)
    return (1024 * destination + scaled_alpha * (source - destination) + 512) >> 10


def forward_luma(red: int, green: int, blue: int) -> int:
    return clamp(LUMA_MIN, LUMA_MAX, 64 + ((Y_RED * red + Y_GREEN * green + Y_BLUE * blue + 2048) >> 12))


def forward_chroma(covered: List[Tuple[int, int, int]], uncovered: int, cb_stored: int, cr_stored: int) -> Tuple[int, int]:
    cb_sum = uncovered * 4096 * (cb_stored - CHROMA_ZERO)
    cr_sum = uncovered * 4096 * (cr_stored - CHROMA_ZERO)
    for red, green, blue in covered:
        cb_sum += CB_RED * red + CB_GREEN * green + CB_BLUE * blue
        cr_sum += CR_RED * red + CR_GREEN * green + CR_BLUE * blue
    cb = clamp(CHROMA_MIN, CHROMA_MAX, CHROMA_ZERO + ((cb_sum + 8192) >> 14))
    cr = clamp(CHROMA_MIN, CHROMA_MAX, CHROMA_ZERO + ((cr_sum + 8192) >> 14))
    return cb, cr


# ============================================================================
# Tile buffer words
# ============================================================================

def lane_value(word: int, lane: int) -> int:
    return (word >> (16 * lane + 6)) & 0x3FF


def write_lane(word: int, lane: int, value: int) -> int:
    cleared = word & ~(0xFFFF << (16 * lane))
    return cleared | ((value & 0x3FF) << (16 * lane + 6))


def render_quad(buffer: TileBuffer, quad: Quad) -> None:
    address = 8 * quad.y + quad.x // 2
    first_lane = 2 * (quad.x % 2)

    covered = [quad.covered(pixel) for pixel in range(4)]
    if not any(covered):
        return

    # Pixels 0 and 1 are in the even row, 2 and 3 in the odd row
    luma_words = [buffer.words[LUMA_EVEN][address], buffer.words[LUMA_ODD][address]]
    chroma_word = buffer.words[CHROMA][address]
    cb_stored = lane_value(chroma_word, first_lane)
    cr_stored = lane_value(chroma_word, first_lane + 1)

    colours = []
    for pixel in range(4):
        source = (quad.red[pixel], quad.green[pixel], quad.blue[pixel])
        if quad.opaque():
            colours.append(source)
            continue
        stored_luma = lane_value(luma_words[pixel // 2], first_lane + pixel % 2)
        destination = inverse(stored_luma, cb_stored, cr_stored)
        colours.append(tuple(blend(source[channel], destination[channel], quad.alpha[pixel]) for channel in range(3)))

    # Luma of covered pixels
    for pixel in range(4):
        if covered[pixel]:
            lane = first_lane + pixel % 2
            luma_words[pixel // 2] = write_lane(luma_words[pixel // 2], lane, forward_luma(*colours[pixel]))

    # Chroma once per quad
    covered_colours = [colours[pixel] for pixel in range(4) if covered[pixel]]
    cb, cr = forward_chroma(covered_colours, 4 - len(covered_colours), cb_stored, cr_stored)
    chroma_word = write_lane(chroma_word, first_lane, cb)
    chroma_word = write_lane(chroma_word, first_lane + 1, cr)

    buffer.words[LUMA_EVEN][address] = luma_words[0]
    buffer.words[LUMA_ODD][address] = luma_words[1]
    buffer.words[CHROMA][address] = chroma_word


# ============================================================================
# Tile mover
# ============================================================================

def row_order() -> List[Tuple[int, int]]:
    """Rows as (plane, row) in load and drain order, plane 0 luma and 1 chroma."""
    order = []
    for k in range(16):
        order += [(0, 2 * k), (0, 2 * k + 1), (1, k)]
    return order


def row_words(plane: int, row: int) -> Tuple[int, int]:
    """SRAM and first word address of a tile row."""
    if plane == 1:
        return CHROMA, 8 * row
    return (LUMA_EVEN if row % 2 == 0 else LUMA_ODD), 8 * (row // 2)


def row_address(command: Command, plane: int, row: int) -> int:
    if plane == 1:
        return command.chroma_row_address(row)
    return command.luma_row_address(row)


def load_tile(buffer: TileBuffer, memory: Dict[int, int], command: Command) -> None:
    for plane, row in row_order():
        sram, first_word = row_words(plane, row)
        address = row_address(command, plane, row)
        for beat in range(2):
            data = memory.get(((address + 32 * beat) & ADDRESS_MASK) >> 5, 0)
            for word in range(4):
                buffer.words[sram][first_word + 4 * beat + word] = (data >> (64 * word)) & ((1 << 64) - 1)
    buffer.identity = command.identity()


def drain_tile(buffer: TileBuffer) -> List[int]:
    beats = []
    for plane, row in row_order():
        sram, first_word = row_words(plane, row)
        for beat in range(2):
            data = 0
            for word in range(4):
                data |= buffer.words[sram][first_word + 4 * beat + word] << (64 * word)
            beats.append(data)
    return beats


# ============================================================================
# Packed fields
# ============================================================================

def pack_tile_fields(command: Command) -> int:
    return ((command.luma_row_address(0) >> 6)
            | (command.chroma_row_address(0) >> 6) << 34
            | ((command.pitch >> 6) & 0x3FF) << 68
            | (command.tile_x & 0xFF) << 78
            | (command.tile_y & 0xFF) << 86)


def pack_command(command: Command) -> int:
    return ((command.luma_base >> 6)
            | (command.chroma_base >> 6) << 34
            | ((command.pitch >> 6) & 0x3FF) << 68
            | (command.tile_x & 0xFF) << 78
            | (command.tile_y & 0xFF) << 86)


def unpack_command(value: int) -> Command:
    return Command(luma_base=(value & ((1 << 34) - 1)) << 6,
                   chroma_base=((value >> 34) & ((1 << 34) - 1)) << 6,
                   pitch=((value >> 68) & 0x3FF) << 6,
                   tile_x=(value >> 78) & 0xFF,
                   tile_y=(value >> 86) & 0xFF)


def pack_component(values: Tuple[int, int, int, int]) -> int:
    return sum((value & 0x3FF) << (10 * pixel) for pixel, value in enumerate(values))


def unpack_component(value: int) -> Tuple[int, int, int, int]:
    return tuple((value >> (10 * pixel)) & 0x3FF for pixel in range(4))


def pack_quad(quad: Quad) -> int:
    return (pack_component(quad.red)
            | pack_component(quad.green) << 40
            | pack_component(quad.blue) << 80
            | pack_component(quad.alpha) << 120
            | (quad.mask & 0xF) << 160
            | (quad.x & 0xF) << 164
            | (quad.y & 0xF) << 168
            | int(quad.last) << 172)


def unpack_quad(value: int) -> Quad:
    return Quad(red=unpack_component(value),
                green=unpack_component(value >> 40),
                blue=unpack_component(value >> 80),
                alpha=unpack_component(value >> 120),
                mask=(value >> 160) & 0xF,
                x=(value >> 164) & 0xF,
                y=(value >> 168) & 0xF,
                last=bool((value >> 172) & 1))


# ============================================================================
# Command sequence
# ============================================================================

def run(memory: Dict[int, int], commands: List[Command], quads: List[Quad]) -> List[TileResult]:
    """Drained tiles, one per command, from a memory image of 256-bit words."""
    for command in commands:
        if command.luma_base % 64 or command.chroma_base % 64 or command.pitch % 64:
            raise ValueError(f"unaligned command {command}")
        if not 0 < command.pitch < 65536:
            raise ValueError(f"pitch out of range in {command}")
    if sum(quad.last for quad in quads) != len(commands):
        raise ValueError("every command needs exactly one closing quad")
    if quads and not quads[-1].last:
        raise ValueError("quads follow the last session")

    buffers = [TileBuffer(), TileBuffer()]
    previous_buffer = 1
    results = []
    quad_index = 0

    for command in commands:

        # Buffer assignment and reuse
        identity = command.identity()
        held = [index for index in range(2) if buffers[index].identity == identity]
        if held:
            current = held[0]
            reused = True
        else:
            current = 1 - previous_buffer
            load_tile(buffers[current], memory, command)
            reused = False
        previous_buffer = current

        # Session
        while True:
            quad = quads[quad_index]
            quad_index += 1
            render_quad(buffers[current], quad)
            if quad.last:
                break

        results.append(TileResult(command=command,
                                  fields=pack_tile_fields(command),
                                  beats=drain_tile(buffers[current]),
                                  reused=reused))
    return results


# ============================================================================
# Fabric error registers
# ============================================================================

@dataclass
class ErrorTile:
    """FABRIC_ERROR in STATUS and the ERROR_TILE register, cfg domain."""
    fabric_error: bool = False
    tile_x: int = 0
    tile_y: int = 0
    multiple: bool = False

    def value(self) -> int:
        return (self.tile_x & 0xFF) | (self.tile_y & 0xFF) << 8 | int(self.multiple) << 16

    def error(self, command: Command, with_clear: bool = False) -> None:
        """Completion of a load that received a beat other than OKAY."""
        if self.fabric_error and not with_clear:
            self.multiple = True
            return
        self.fabric_error = True
        self.tile_x = command.tile_x
        self.tile_y = command.tile_y
        self.multiple = False

    def clear(self) -> None:
        self.fabric_error = False
        self.multiple = False

    def cfg_reset(self) -> None:
        self.fabric_error = False
        self.tile_x = 0
        self.tile_y = 0
        self.multiple = False

    def core_reset(self) -> None:
        pass


# Script steps of an error register case, opcode in bits 63:56
STEP_COMMAND = 1
STEP_QUADS = 2
STEP_WAIT_LOAD = 3
STEP_WAIT_DRAIN = 4
STEP_CLEAR = 5
STEP_EXPECT = 6
STEP_WRITE_ERROR_TILE = 7
STEP_CORE_RESET = 8
STEP_CFG_RESET = 9
STEP_TRIAL = 10
STEP_CALIBRATE = 11
STEP_COLLIDE = 12
STEP_IDLE = 13
NO_COMMAND = 0xFF


@dataclass
class Step:
    opcode: int
    first: int = NO_COMMAND
    second: int = NO_COMMAND
    fabric_error: bool = False
    error_tile: int = 0

    def pack(self) -> int:
        return (self.opcode << 56 | (self.first & 0xFF) << 48 | (self.second & 0xFF) << 40
                | int(self.fabric_error) << 32 | self.error_tile)


def error_script(commands: List[Command], faults: List[int], steps: List[Step]) -> List[Step]:
    """Steps with the register values that each reading step expects.

    A load completes, and a faulty load raises its error event, in command
    order, at the latest by the wait step that names its command or a later
    one. Steps that touch the registers are refused while a faulty load may
    still complete, because their order against its event would be open.
    """
    register = ErrorTile()
    identities: List[Optional[Tuple[int, int, int]]] = [None, None]
    previous_buffer = 1
    pending: List[int] = []
    written: List[int] = []
    trial_held = False
    results = []

    def core_reset() -> None:
        nonlocal identities, previous_buffer, pending, written, trial_held
        register.core_reset()
        identities = [None, None]
        previous_buffer = 1
        pending = []
        written = []
        trial_held = False

    def write_command(index: int) -> None:
        nonlocal previous_buffer
        identity = commands[index].identity()
        held = [buffer for buffer in range(2) if identities[buffer] == identity]
        if held:
            previous_buffer = held[0]
            return
        previous_buffer = 1 - previous_buffer
        identities[previous_buffer] = identity
        if faults[index]:
            pending.append(index)

    def complete_through(index: int) -> None:
        position = written.index(index)
        for earlier in written[:position + 1]:
            if earlier in pending:
                pending.remove(earlier)
                register.error(commands[earlier])

    def quiet(step: Step) -> None:
        if pending:
            raise ValueError(f"step {step.opcode} while the faulty loads of {pending} may complete")

    for step in steps:
        result = Step(step.opcode, step.first, step.second)
        if step.opcode == STEP_COMMAND:
            # Trial tiles stay in the buffers until the next core reset
            if trial_held:
                raise ValueError("a command after a trial needs a core reset first")
            written.append(step.first)
            write_command(step.first)
        elif step.opcode in (STEP_WAIT_LOAD, STEP_WAIT_DRAIN):
            complete_through(step.first)
        elif step.opcode == STEP_CLEAR:
            quiet(step)
            register.clear()
        elif step.opcode in (STEP_EXPECT, STEP_WRITE_ERROR_TILE, STEP_IDLE):
            quiet(step)
        elif step.opcode == STEP_CORE_RESET:
            # A load cut by the reset never completes
            if step.first != NO_COMMAND and pending and pending != [step.first]:
                raise ValueError(f"core reset with the faulty loads of {pending} open")
            core_reset()
        elif step.opcode == STEP_CFG_RESET:
            # The named load completes after the reset has ended
            if [index for index in pending if index != step.first]:
                raise ValueError(f"cfg reset with the faulty loads of {pending} open")
            register.cfg_reset()
        elif step.opcode in (STEP_TRIAL, STEP_CALIBRATE, STEP_COLLIDE):
            quiet(step)
            core_reset()
            trial_held = True
            trial = [index for index in (step.first, step.second) if index != NO_COMMAND]
            if step.opcode == STEP_CALIBRATE:
                # Each round is an error from clear and a clear
                if register.fabric_error or not faults[step.first]:
                    raise ValueError("calibration needs FABRIC_ERROR clear and a faulty tile")
                register.error(commands[step.first])
                register.clear()
            elif step.opcode == STEP_TRIAL:
                for index in trial:
                    written.append(index)
                    write_command(index)
                complete_through(trial[-1])
            else:
                # Clear one cfg cycle before, in, or one cycle after the event
                offset = step.second - 256 if step.second > 127 else step.second
                result.second = step.second
                if not faults[step.first]:
                    raise ValueError("a collision needs a faulty tile")
                if offset < 0:
                    register.clear()
                result.fabric_error = register.fabric_error
                result.error_tile = register.value()
                if offset == 0:
                    register.error(commands[step.first], with_clear=True)
                else:
                    register.error(commands[step.first])
                if offset > 0:
                    register.clear()
                results.append(result)
                continue
        if step.opcode in (STEP_EXPECT, STEP_WRITE_ERROR_TILE, STEP_CORE_RESET, STEP_CFG_RESET):
            result.fabric_error = register.fabric_error
            result.error_tile = register.value()
        results.append(result)
    return results
