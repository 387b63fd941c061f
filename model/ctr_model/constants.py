CARRIERS = 10
POSITIONS = 2 * CARRIERS
PREAMBLE_SYMBOLS = 33
DESCRIPTORS_PER_CARRIER = 16

# three equal symbols keep the first acquisition sample strong while the timing loop is
# still pulling in, then opposite quadrants in turn give the timing detector full swings
PREAMBLE_SEQUENCE = [0, 0, 0] + [2, 0] * 15
PREAMBLE_QUADRANTS = sum(quadrant << (2 * k) for k, quadrant in enumerate(PREAMBLE_SEQUENCE))

TIMING_ERROR_SHIFT = 8
TIMING_KP_SHIFT = 0
TIMING_KI_SHIFT = 8

CARRIER_KP_SHIFT = 3
CARRIER_KI_SHIFT = 8

HISTORY = 8
BASE_CENTRE = 3
BASE_LOW = 2
BASE_HIGH = 5
MU_START = 0x8000

STATE_IDLE = 0
STATE_WAIT = 1
STATE_PREAMBLE = 2
STATE_DATA = 3

ROUND_MODULUS = 4096
QUEUE_WORDS = 512
QUEUE_MARGIN = 16
LOCK_AVERAGE_SHIFT = 4

ID_VALUE = 0x534E4354


def preamble_quadrant(k):
    return (PREAMBLE_QUADRANTS >> (2 * k)) & 3
