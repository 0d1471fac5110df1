"""Cycle model of one stride and its ordering conditions, at each transform length."""

import argparse
import math
import sys

LENGTHS = (256, 512)
BUFFER_WORDS = 512
MAX_DELAY = 32
CASE_DELAY = 5

# Combiner start after the first inverse B result, and the combiner slot, as in stride_control
COMBINE_DELAY = {512: 411, 256: 205}
COMBINE_SLOT = {512: 472, 256: 248}

# Read address at the pins to transform input: the macro takes the address at the next
# rising edge, the wrapper's read register takes dout1 at the edge after that, and the feed
# select goes into the transform input register
FEED = 3

# Timer match to the combiner's step 0
COMBINER_FIRST_STEP = 2

# Flush flag register and the state change ahead of a pass that cannot follow the previous
# one back to back
FLUSH_TO_PASS = 2

# rx_ready around a late band B close, counted at the port. It falls two cycles after the
# closing sample is accepted, which is 9 cycles before the front end writes that sample at
# the pins, and it rises one cycle after forward B's first read at the pins, since hold_b
# clears in FORWARD_B and rx_ready is registered behind it.
HOLD_BEFORE_CLOSE = 9
HOLD_AFTER_READ = 1

# Stop after stride control idle: rx_ready falls, stays low for INPUT_SETTLE (15) cycles,
# then datapath_idle and the gate follow. The stop run measured 1,528 cycles at 256 and
# 2,985 at 512 for a stop just after a closing sample, 25 beyond idle counted from that
# sample's acceptance at both lengths, so the 25 is taken as measured and not rebuilt here.
STOP_AFTER_IDLE = 25
STOP_BOUND = 3200

# Stop at a parked stride: with band B late, a pending stop parks the stride once forward
# A's last product is written, and the same settle and gate follow. The slow_input and
# stop_paused runs measured 557 cycles at 256 and 1,072 at 512, 14 beyond that write at
# both lengths, so the 14 is taken as measured as well.
STOP_AFTER_PARK = 14


def bit_reversal(length):
    bits = length.bit_length() - 1
    return [int(f"{p:0{bits}b}"[::-1], 2) for p in range(length)]


def transform_depth(length, multiplier_latency=2):
    """P as fft_pipeline counts it: one register per butterfly, two per twiddle multiplier."""
    stages = length.bit_length() - 1
    depth = 0
    for stage in range(1, stages + 1):
        depth += 1
        if stage % 2 == 0 and (length >> stage) >= 2:
            depth += multiplier_latency
    return depth


class Stride:
    """Cycles of one stride at the SRAM pins, counted from the cycle after the pins write the
    sample that closes band A window j."""

    def __init__(self, length, fft, multiply, combine, pin_registers, read_registers,
                 sample_interval):
        self.length = length
        self.new_samples = 3 * length // 4
        self.lags = self.new_samples
        self.offset = length // 8
        self.history = self.offset
        self.reference_words = length // 4
        self.stride_cycles = 8 * self.new_samples
        self.bitrev = bit_reversal(length)
        self.fft = fft
        self.pin_registers = pin_registers
        self.feed = FEED + read_registers
        self.band_period = 2 * sample_interval

        # The reference read inside the product pipeline gains the pin and read registers, and
        # the write its pin register. Magnitudes share that pipeline.
        self.result_write = multiply + 2 * pin_registers + read_registers

        # The combiner reads both product buffers and the clutter unit its banks.
        self.combine = combine + 2 * (pin_registers + read_registers)

        self.combine_delay = COMBINE_DELAY[length]
        self.combine_slot = COMBINE_SLOT[length]

    # input buffers, sample t = N - 1 + k of the stride written k band periods after the close
    def sample_written(self, offset):
        return -1 + self.band_period * (offset - (self.length - 1))

    def pass_start(self, name):
        return {"forward a": 0, "forward b": 1, "inverse a": 2, "inverse b": 3}[name] * self.length

    def pass_read(self, name, i):
        return self.pass_start(name) + i

    # results leave in bit-reversed order
    def result(self, name, position):
        return self.pass_start(name) + self.feed + self.length - 1 + self.fft + position

    def result_written(self, name, k):
        return self.result(name, self.bitrev[k]) + self.result_write

    # combiner step s reads band A lag s - d and band B lag s - history
    def first_step(self):
        return self.result("inverse b", 0) + self.combine_delay + COMBINER_FIRST_STEP

    def band_a_read(self, n, delay):
        return self.first_step() + n + delay + self.pin_registers

    def band_b_read(self, m):
        return self.first_step() + m + self.history + self.pin_registers

    def last_word_written(self, delay):
        return self.first_step() + self.lags - 1 + delay + self.combine

    def idle(self):
        return self.first_step() + self.combine_slot

    # band B closing one cycle too late for forward B to follow forward A waits for the flush
    def late_forward_b(self):
        return self.result("forward a", self.length - 1) + FLUSH_TO_PASS + self.pin_registers

    def late_close(self):
        return self.sample_written(self.length - 1 + self.offset) + 1

    def forward_b_delay(self):
        return self.late_forward_b() - self.pass_start("forward b")

    def parked(self):
        return max(self.result_written("forward a", k) for k in range(self.length))

    def longest_input_hold(self):
        return (self.late_forward_b() + HOLD_AFTER_READ) - (self.late_close() - HOLD_BEFORE_CLOSE)


class Check:
    def __init__(self):
        self.failures = []

    def order(self, name, items):
        """Each item is (cycle, label, later cycle): the first event must come first."""
        slack, label, first, second = min((b - a, label, a, b) for a, label, b in items)
        verdict = "ok" if slack > 0 else "FAIL"
        print(f"  {verdict:4}  {name}: least margin {slack} ({label}: {first} then {second})")
        if slack <= 0:
            self.failures.append(name)


def port_latency(smp_period, vclk_period, stages):
    """smp_clk cycles from a FIFO write to the word's transfer at the port, best and worst.

    The write pointer changes one cycle after the write, passes the synchronizer on vclk
    and loads the output register at the next vclk edge, and the word is taken one vclk
    edge later.
    """
    best = smp_period + (stages + 2) * vclk_period
    worst = best + vclk_period
    return math.ceil(best / smp_period), math.ceil(worst / smp_period)


def check_length(length, args):
    fft = transform_depth(length) if args.fft is None else args.fft
    stride = Stride(length, fft, args.multiply, args.combine, args.pin_registers,
                    args.read_registers, args.sample_interval)
    n = length
    check = Check()

    print(f"length {n}: P = {fft} (fft_pipeline gives {transform_depth(n)}), M = {args.multiply}, "
          f"K = {args.combine}, {args.pin_registers} pin register and {args.read_registers} "
          f"extra read registers per SRAM access, "
          f"one sample every {args.sample_interval} cycles")
    print(f"  result to write at the pins {stride.result_write}, combiner read to FIFO write "
          f"{stride.combine}, read pins to transform input {stride.feed}")
    last_magnitude = lambda name: max(stride.result_written(name, m) for m in range(stride.lags))
    events = [
        ("band A window closes (last sample written)", stride.sample_written(n - 1)),
        ("band B window closes", stride.sample_written(n - 1 + stride.offset)),
    ]
    for name in ("forward a", "forward b", "inverse a", "inverse b"):
        events.append((f"{name} reads", f"{stride.pass_read(name, 0)} to {stride.pass_read(name, n - 1)}"))
    for name, what in (("forward a", "products A"), ("forward b", "products B"),
                       ("inverse a", "magnitudes A"), ("inverse b", "magnitudes B")):
        events.append((f"{what} written", f"{stride.result_written(name, 0)} to "
                       + (f"{last_magnitude(name)}" if "magnitudes" in what
                          else f"{max(stride.result_written(name, k) for k in range(n))}")))
    events += [
        ("combiner steps", f"{stride.first_step()} to "
                           f"{stride.first_step() + stride.lags + stride.history - 1}"),
        ("last word to the FIFO, d = 0 to 32",
         f"{stride.last_word_written(0)} to {stride.last_word_written(MAX_DELAY)}"),
        ("stride control idle, the drain before a stop or ENABLE = 0", stride.idle()),
    ]
    for name, cycle in events:
        print(f"  {cycle!s:>14}  {name}")

    # input buffers hold 512 words at both lengths, sample t in word t mod 512
    for band, first in (("a", 0), ("b", stride.offset)):
        name = f"forward {band}"
        items = [(stride.sample_written(first + i), f"t = {first + i}", stride.pass_read(name, i))
                 for i in range(n)]
        check.order(f"band {band.upper()} window written before forward {band.upper()} reads it", items)
        items = [(stride.pass_read(name, i), f"t = {first + i}",
                  stride.sample_written(first + i + BUFFER_WORDS)) for i in range(n)]
        check.order(f"forward {band.upper()} reads before new samples overwrite", items)

    # products at natural addresses, written in bit-reversed order
    for band in ("a", "b"):
        items = [(stride.result_written(f"forward {band}", k), f"bin {k}",
                  stride.pass_read(f"inverse {band}", k)) for k in range(n)]
        check.order(f"product {band.upper()} written before inverse {band.upper()} reads it", items)
        items = [(stride.pass_read(f"inverse {band}", m), f"word {m}",
                  stride.result_written(f"inverse {band}", m)) for m in range(stride.lags)]
        check.order(f"inverse {band.upper()} reads before its magnitude overwrites", items)

    # combiner
    items = []
    for delay in range(MAX_DELAY + 1):
        items += [(stride.result_written("inverse a", lag), f"d = {delay}, lag {lag}",
                   stride.band_a_read(lag, delay)) for lag in range(stride.lags)]
    check.order("band A magnitude written before the combiner reads it, d = 0 to 32", items)
    items = [(stride.result_written("inverse b", m), f"lag {m}", stride.band_b_read(m))
             for m in range(stride.lags)]
    check.order("band B magnitude written before the combiner reads it", items)
    last_step = stride.first_step() + stride.lags + stride.history - 1 + stride.pin_registers
    items = [(stride.band_a_read(stride.lags - 1, delay), f"d = {delay}", last_step + 1)
             for delay in range(MAX_DELAY + 1)]
    check.order(f"band A lag {stride.lags - 1} read within the combiner steps, d = 0 to 32", items)

    # the next stride
    next_stride = stride.stride_cycles
    items = [(stride.band_a_read(stride.lags - 1, MAX_DELAY), f"lag {stride.lags - 1}, d = 32",
              next_stride + min(stride.result_written("forward a", k) for k in range(n)))]
    check.order("combiner reads band A before the next products A", items)
    items = [(stride.band_b_read(stride.lags - 1), f"lag {stride.lags - 1}",
              next_stride + min(stride.result_written("forward b", k) for k in range(n)))]
    check.order("combiner reads band B before the next products B", items)
    items = [(stride.last_word_written(MAX_DELAY), "last word, d = 32", stride.idle())]
    check.order("last word written inside the combiner slot", items)
    items = [(stride.idle(), "idle", next_stride - 1 - args.pin_registers)]
    check.order("stride control idle before the next band A close", items)

    # reference pass, both bands back to back, each from its own memory
    for band in ("a", "b"):
        name = "forward a" if band == "a" else "forward b"
        items = [(stride.pass_read(name, i), f"word {i}", stride.result_written(name, k))
                 for i in range(stride.reference_words) for k in (0, n - 1)]
        check.order(f"reference {band.upper()} samples read before its spectrum is written", items)

    # throughput figure, d = 5 as in the test cases
    best, worst = port_latency(args.smp_period, args.vclk_period, args.sync_stages)
    accepted = stride.sample_written(n - 1) - args.frontend - args.pin_registers
    low = stride.last_word_written(0) + best - accepted
    case = stride.last_word_written(CASE_DELAY) + best - accepted
    high = stride.last_word_written(MAX_DELAY) + worst - accepted
    print(f"  stride_busy_cycles {low} (d = 0), {case} (d = {CASE_DELAY}), {high} (d = 32), "
          f"limit {stride.stride_cycles}, last word at the port {best} to {worst} cycles after "
          f"its FIFO write")
    if high > stride.stride_cycles:
        check.failures.append("stride_busy_cycles")

    # input hold and stop
    hold = stride.longest_input_hold()
    delay = stride.forward_b_delay()
    print(f"  rx_ready held for a late band B close: at most {hold} cycles, low from "
          f"{stride.late_close() - HOLD_BEFORE_CLOSE} to {stride.late_forward_b() + HOLD_AFTER_READ - 1} "
          f"(band B closes at {stride.late_close()}, forward B reads from {stride.late_forward_b()} "
          f"once forward A has left the transform, {delay} cycles late)")

    # A stop pending just after a closing sample has been accepted must let that stride run
    # to idle, or, with band B late, until the stride parks after forward A.
    stop = stride.idle() - accepted + STOP_AFTER_IDLE
    parked = stride.parked() - accepted + STOP_AFTER_PARK
    slack = STOP_BOUND - stop
    verdict = "ok" if slack >= 0 else "FAIL"
    print(f"  {verdict:4}  stop_ack_cycles, a stop pending just after a closing sample: "
          f"about {stop} (idle {stride.idle() - accepted} after the acceptance + "
          f"{STOP_AFTER_IDLE}), bound {STOP_BOUND}")
    if slack < 0:
        check.failures.append("stop_ack_cycles")
    verdict = "ok" if parked <= STOP_BOUND else "FAIL"
    print(f"  {verdict:4}  stop_ack_cycles, the same stop with band B late: about {parked} (last "
          f"forward A product written {stride.parked() - accepted} after the acceptance + "
          f"{STOP_AFTER_PARK}), whatever the input does after it, bound {STOP_BOUND}")
    if parked > STOP_BOUND:
        check.failures.append("stop_ack_cycles")
    return check.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--length", type=int, choices=LENGTHS,
                        help="transform length (default: check both)")
    parser.add_argument("--fft", type=int,
                        help="P, transform depth beyond N - 1 (default: fft_pipeline's figure)")
    parser.add_argument("--multiply", type=int, default=6,
                        help="M, spectrum_multiply's own stages from a transform result to its "
                             "write request (the RTL's 7 less the pin register of the reference "
                             "read)")
    parser.add_argument("--combine", type=int, default=8,
                        help="K, combiner read to FIFO write, less the pin registers and extra "
                             "read registers of the product and clutter reads")
    parser.add_argument("--pin-registers", type=int, default=1,
                        help="registers between the logic and every SRAM input pin (csb0, csb1, "
                             "addr0, addr1, din0); each delays a write and a read by one cycle "
                             "(default 1, as in the wrappers)")
    parser.add_argument("--read-registers", type=int, default=0,
                        help="registers after the wrapper's read register, which takes dout1 at "
                             "the first rising edge after the read (default 0, as in the "
                             "wrappers)")
    parser.add_argument("--frontend", type=int, default=6,
                        help="sample acceptance to input buffer write request")
    parser.add_argument("--sample-interval", type=int, default=4,
                        help="smp_clk cycles between input samples")
    parser.add_argument("--vclk-period", type=float, default=20.0)
    parser.add_argument("--smp-period", type=float, default=12.5)
    parser.add_argument("--sync-stages", type=int, default=3)
    args = parser.parse_args()

    if args.sample_interval < 4:
        sys.exit("schedule: samples closer than four cycles are not allowed")
    if args.pin_registers < 0 or args.read_registers < 0:
        sys.exit("schedule: register counts cannot be negative")

    failures = []
    for length in [args.length] if args.length else LENGTHS:
        failures += [f"{length}: {name}" for name in check_length(length, args)]

    if failures:
        print("schedule: FAIL " + "; ".join(failures))
        return 1
    print("schedule: all conditions hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
