# ============================================================================
# constants.py
# Sizes, variants, register addresses and cause bits
# ============================================================================

# ---------------------------------------------------------------- sizes
ELEMENTS            = 128
BEAMS               = 8
LINKS               = 4
LANES               = 5
LINK_ELEMENTS       = 32
SAMPLES_PER_GATE    = 20
BEAM_CYCLES         = 60
MAX_CODE_LENGTH     = 64
FRAME_SLOTS         = 16
FRAME_READ_DELAY    = 8
SAMPLE_PS           = 500_000
BEAM_CLOCK_PS       = 1_000_000 / 120
ARM_LEAD_SAMPLES    = 2000
SECOND_LOAD_SAMPLES = 16
SAMPLES_PER_SECOND  = 2_000_000
SAMPLE_TIME_BITS    = 48
SECOND_LIMIT        = (1 << SAMPLE_TIME_BITS) // SAMPLES_PER_SECOND

BEAM_LIMIT      = 32767
LAG_DROP_BITS   = 7
SHORT_TERM_BITS = 36
LONG_TERM_BITS  = 64
BEAM_SUM_BITS   = 40

# ---------------------------------------------------------------- link frame
SYNC_WORD   = 0xF628
CRC_POLY    = 0x1021
CRC_PRESET  = 0xFFFF
LANE_WORDS  = 16
DATA_WORDS  = 70
FRAME_WORDS = LANES * LANE_WORDS

# ---------------------------------------------------------------- variants
S_GATES = 208


def variant_gates(variant, s_gates=S_GATES):
    return 96 if variant == "L" else s_gates


def variant_lags(variant):
    return 32 if variant == "L" else 16


def gate_revision(variant, s_gates=S_GATES):
    return 1 if variant == "S" and s_gates == 208 else 0


# ---------------------------------------------------------------- cause bits
CAUSE_LINK0      = 0
CAUSE_REFERENCE  = 4
CAUSE_TRIG_MISS  = 5
CAUSE_TRIG_EXTRA = 6
CAUSE_PPS        = 7
CAUSE_DROPPED    = 8
CAUSE_RESET      = 9
CAUSE_CUT_OFF    = 10
CAUSE_SATURATED  = 12
CAUSE_WEIGHTS    = 13


# ---------------------------------------------------------------- registers
ID_MAGIC     = 0x000
ID_VARIANT   = 0x001
ID_GATES     = 0x002
ID_LAGS      = 0x003
ID_BINS      = 0x004
ID_DATAGRAMS = 0x005

CONTROL          = 0x010
STATUS           = 0x011
ARM_SECOND       = 0x012
ARM_OFFSET       = 0x013
CODE_LENGTH      = 0x014
INT_CYCLES       = 0x015
PULSE_PERIOD     = 0x016
TRIG_TOLERANCE   = 0x017
GATE_DELAY       = 0x018
PRESCALER_PHASE  = 0x019
BEAM_SHIFT       = 0x01A
LINK_ERROR_LIMIT = 0x01B
SECOND_COUNT     = 0x01C
DEST_MAC_HI      = 0x023
DEST_MAC_LO      = 0x024
DEST_IP          = 0x025
DEST_PORT        = 0x026
TRIG_COUNT       = 0x044
SATURATION_BASE  = 0x0C0
POWER_BASE       = 0x100
WEIGHT_BASE      = 0x1000
CODE_BASE        = 0x2000

CONTROL_ARM   = 1 << 0
CONTROL_STOP  = 1 << 1
CONTROL_SWAP  = 1 << 2
CONTROL_CLEAR = 1 << 3
CONTROL_RESET = {"beam": 1 << 8, "acc": 1 << 9, "sys": 1 << 10, "rgmii": 1 << 11,
                 "link0": 1 << 12, "link1": 1 << 13, "link2": 1 << 14, "link3": 1 << 15}

STATUS_RUNNING       = 1 << 0
STATUS_SWAP_PENDING  = 1 << 1
STATUS_WEIGHT_BUFFER = 1 << 2

# ---------------------------------------------------------------- register protocol
REQUEST_MAGIC = 0x5443
OPCODE_READ   = 1
OPCODE_WRITE  = 2
MAX_COUNT     = 256
STATUS_CODES  = {"OK": 0, "MALFORMED": 1, "OPCODE": 2, "UNMAPPED": 3, "RESET": 4,
                 "NOCLOCK": 5, "REFUSED": 6, "ACCESS": 7}

# ---------------------------------------------------------------- result datagrams
RESULT_MAGIC        = 0x54524553
RESULT_VERSION      = 1
RESULT_HEADER_BYTES = 48
BINS_PER_DATAGRAM   = 64
BIN_BYTES           = 16

# ---------------------------------------------------------------- testbench defaults
HOST_MAC  = 0x020000000001
HOST_IP   = 0xC0A8010A
HOST_PORT = 50010
