#!/usr/bin/env python3
# ==============================================================================
# gen_port_cases.py    Cases of odd-profile, held-result and ring-load port runs
# ==============================================================================

import argparse
import importlib
import os
import sys

sys.dont_write_bytecode = True

# ------------------------------------------------------------------------------
# Board figures
# ------------------------------------------------------------------------------

IF_NS        = 20.0
RING_NS      = 100.0
SPECTRUM_NS  = 256 * IF_NS
ACCESS_NS    = 100 * RING_NS
RESET_NS     = 400
SETTLE_NS    = 1000
IMAGE_AGE_NS = 6 * RING_NS
DRAIN_NS     = 50000
STATUS_ALL   = (1 << 48) - 1
RESULT_FIFO  = 3
LOAD_NS      = 51 * RING_NS
LOAD_WAIT_NS = 1000


def stop(text):
    raise SystemExit("gen_port_cases.py: %s" % text)


def check(condition, text):
    if not condition:
        stop("case precondition failed: " + text)


# ==============================================================================
# Spectra
# ==============================================================================

class Dither:
    """Xorshift64* noise, so that the spectra never depend on Python's own
    generator."""

    def __init__(self, seed):
        self.state = (seed * 0x2545F4914F6CDD1D + 0x9E3779B97F4A7C15) & (2**64 - 1) or 1

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & (2**64 - 1)
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & (2**64 - 1)

    def uniform(self):
        return self.next() / 2.0**64

    def normal(self):
        return sum(self.uniform() for _ in range(12)) - 6.0


def lorentzian(center, fwhm, peak, offset, noise, seed):
    source = Dither(seed)
    bins = []
    for x in range(256):
        value = offset + peak / (1.0 + (2.0 * (x - center) / fwhm) ** 2)
        value += noise * source.normal()
        bins.append(max(0, min(65535, int(round(value)))))
    return bins


def spread(count, seed):
    """Peaks across the band with varied width, height and floor."""
    source = Dither(seed)
    shapes = []
    for number in range(count):
        center = 24 + 208 * source.uniform()
        fwhm = 8 + 40 * source.uniform()
        peak = 4000 + 40000 * source.uniform()
        offset = 300 + 3000 * source.uniform()
        noise = 30 + 150 * source.uniform()
        shapes.append(lorentzian(center, fwhm, peak, offset, noise, seed * 100 + number))
    return shapes


def repeated(count, seed):
    """One peak seen again and again with fresh noise, for warm starts."""
    source = Dither(seed)
    shapes = []
    for number in range(count):
        center = 121.0 + 3.0 * (source.uniform() - 0.5)
        shapes.append(lorentzian(center, 22.0, 30000, 1500, 60, seed * 100 + number))
    return shapes


# ==============================================================================
# Case writer
# ==============================================================================

class Case:
    """One run of the port bench, with the reference model following it."""

    def __init__(self, model, name, title, lanes, period, flip_waited=False):
        self.model = model
        self.flip_waited = flip_waited
        self.name = name
        self.lanes = lanes
        self.period = period
        self.pass_ns = model.pass_cycles(lanes) * period
        self.chip = model.Chip(lanes)
        self.lines = ["# %s: %s" % (name, title)]
        self.spectra = []
        self.config = dict(model.RESET_CONFIG)
        self.owed_pairs = 0
        self.budget_ns = 0.0
        self.steps = 0
        self.words = 0

    # --------------------------------------------------------------------------
    # Timing bounds
    # --------------------------------------------------------------------------

    def pair_bound_ns(self, pair):
        """Upper bound of one pair's time, from its pass counts and the
        loading of its set."""
        passes = pair["passes"] + [0] * (2 - len(pair["passes"]))
        cycles = self.model.cycles_per_pair(passes[0], passes[1], self.lanes, pair["pass_limit"])
        return (cycles + 4 * self.model.pass_cycles(self.lanes)) * self.period + SPECTRUM_NS

    def limit_pair_ns(self):
        limit = self.model.effective_config(self.config)["pass_limit"]
        return (2 * limit + 2) * self.pass_ns

    # --------------------------------------------------------------------------
    # Host actions
    # --------------------------------------------------------------------------

    def step(self, text):
        self.steps += 1
        self.lines.append("step %d %s" % (self.steps, text))

    def spectrum(self, bins):
        self.spectra.append(list(bins))
        return len(self.spectra) - 1

    def reset(self):
        self.lines += ["reset %d" % RESET_NS, "wait %d" % SETTLE_NS]
        self.chip.reset()
        self.config = dict(self.model.RESET_CONFIG)
        self.owed_pairs = 0
        self.budget_ns += RESET_NS + SETTLE_NS

    def configure(self, **fields):
        # profile_length is sampled at a profile's first beat, which may
        # still wait in the spectrum FIFO while results are owed
        check(self.owed_pairs == 0, "%s: configuration changed with results owed" % self.name)
        self.config.update(fields)
        word = self.model.config_to_word(self.config)
        self.chip.configure(word)
        self.lines += ["config %012x" % word, "wait %d" % SETTLE_NS]
        self.budget_ns += ACCESS_NS + SETTLE_NS

    def send(self, index):
        pairs_before = len(self.chip.pairs)
        bins = self.spectra[index]
        words, _ = self.chip.run_stream([(value, bin_index == 255) for bin_index, value in enumerate(bins)])
        self.lines.append("send %d" % index)
        for number, word in enumerate(words):
            self.lines.append("word %04x %d" % (word, int(number % 5 == 4)))
        self.words += len(words)
        self.owed_pairs += len(self.chip.pairs) - pairs_before
        self.budget_ns += SPECTRUM_NS

    def stage(self, **fields):
        """Configuration that the model applies from the next pair it forms
        and that load() later sends over the ring, with results owed."""
        check("profile_length" not in fields, "%s: profile length staged mid-profile" % self.name)
        self.config.update(fields)
        word = self.model.config_to_word(self.config)
        self.chip.configure(word)
        return word

    def load(self, word):
        self.lines.append("config %012x" % word)
        self.budget_ns += ACCESS_NS

    def await_word(self, number, timeout_ns):
        """Wait until result word `number` of the case, counted from 0, is
        offered."""
        self.lines.append("await %d %d" % (number, int(timeout_ns)))
        self.budget_ns += timeout_ns

    def host(self, mode):
        self.lines.append("host %s" % mode)

    def wait(self, ns):
        self.lines.append("wait %d" % int(round(ns)))
        self.budget_ns += ns

    def sent(self):
        self.lines.append("sent %d" % int(4 * SPECTRUM_NS + 2 * self.limit_pair_ns()))
        self.budget_ns += 2 * SPECTRUM_NS

    def drain(self):
        pairs = self.chip.pairs[len(self.chip.pairs) - self.owed_pairs:]
        timeout_ns = sum(self.pair_bound_ns(pair) for pair in pairs) * 1.5 + DRAIN_NS
        self.lines.append("drain %d" % int(timeout_ns))
        self.owed_pairs = 0
        self.budget_ns += timeout_ns

    def quiet(self):
        """A window of one pair at the pass limit in which no word may come."""
        self.wait(self.limit_pair_ns() + 2 * SPECTRUM_NS)

    def image(self, results, failed, waited):
        model = self.model
        return ((results & 0xFFFF) | (self.chip.dropped << 16) | (1 << 25)
                | (min(failed, model.FAILED_LIMIT) << model.FAILED_SHIFT)
                | (int(waited) << model.WAITED_SHIFT) | (1 << model.MARK_SHIFT))

    def status(self, expected=None):
        if expected is None:
            expected = self.image(self.chip.results, self.chip.failed, self.chip.waited)
        self.lines.append("status %012x %012x" % (expected, STATUS_ALL))
        self.budget_ns += ACCESS_NS

    def held_status(self, waited):
        """Status late in a hold that began before the first result: the
        FIFO's three results are written and no more."""
        written = self.chip.fits[:RESULT_FIFO]
        failed = sum(bool(fit["status"] & self.model.ST_FAILED) for fit in written)
        self.status(self.image(len(written), failed, waited != self.flip_waited))

    def offered(self):
        self.lines.append("offered")

    def backed(self):
        self.lines.append("backed")

    # --------------------------------------------------------------------------
    # Bank sets
    # --------------------------------------------------------------------------

    def half_pairs(self):
        """Bank set of every pair with slot B empty since the last reset.
        Pairs take the two sets in turn from set 0 after reset."""
        return [number % 2 for number, pair in enumerate(self.chip.pairs)
                if len(pair["passes"]) == 1]

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    def text(self):
        watchdog_ns = int(self.budget_ns * 1.5 + 200000)
        out = [self.lines[0], "watchdog %d" % watchdog_ns]
        for index, bins in enumerate(self.spectra):
            out.append("# spectrum %d" % index)
            out.append("spectrum")
            for row in range(0, 256, 16):
                out.append(" ".join("%04x" % value for value in bins[row:row + 16]))
        out += self.lines[1:]
        out.append("end")
        return "\n".join(out) + "\n"


# ==============================================================================
# Odd profiles
# ==============================================================================

def profiles(case, steps, spectra):
    """Profiles of one length a step, drained and read before the next
    length is set."""
    index = 0
    for length, count in steps:
        case.step("%d profile%s of %d positions" % (count, "s" if count > 1 else "", length))
        case.configure(profile_length=length)
        for _ in range(length * count):
            case.send(spectra[index])
            index += 1
        case.drain()
        case.status()
    check(case.chip.results == index, "%s: %d results for %d positions" % (
        case.name, case.chip.results, index))


def run_odd(model, lanes, period, target_set):
    """The last, half-empty pair of every odd profile falls in one bank set.
    A leading even profile sets which set the odd profiles end in."""
    name = "odd_set%d" % target_set
    case = Case(model, name, "odd profiles whose half-empty last pair lands in bank set %d"
                % target_set, lanes, period)
    spectra = [case.spectrum(bins) for bins in spread(17, 11 + target_set)]
    leading = 2 if target_set == 0 else 4

    case.step("reset, six passes at most")
    case.reset()
    case.configure(pass_limit=6)
    profiles(case, [(leading, 1), (3, 2), (7, 1)], spectra)

    case.step("window for a stray result, then the counts")
    case.quiet()
    case.status()

    halves = case.half_pairs()
    check(len(halves) == 3 and set(halves) == {target_set},
          "%s: half-empty pairs in sets %s" % (name, halves))
    check(not case.chip.waited, "%s: a pair waited for room" % name)
    return case


# ==============================================================================
# One-position profiles under a held host
# ==============================================================================

def run_held_single(model, lanes, period, flip_waited):
    case = Case(model, "held_single", "one-position profiles while res_ready is held low",
                lanes, period, flip_waited)
    lone = case.spectrum(spread(1, 31)[0])
    cold = [case.spectrum(bins) for bins in spread(8, 37)]
    warm = [case.spectrum(bins) for bins in repeated(8, 41)]

    # A lone result fits the FIFO, and no pair follows it, so nothing waits
    case.step("reset, one profile of one position held for three pair times")
    case.reset()
    case.configure(profile_length=1)
    case.host("held")
    case.send(lone)
    case.sent()
    hold_ns = 3 * case.pair_bound_ns(case.chip.pairs[0])
    case.wait(hold_ns)
    case.offered()
    case.status()
    case.host("ready")
    case.drain()
    case.quiet()
    case.status()
    check(case.chip.results == 1 and not case.chip.waited, "lone profile")

    # The FIFO takes three results, the fourth waits to be written, and the
    # change to the fifth pair is held for room
    case.step("reset, eight one-position profiles, host held until a pair start waits for room")
    case.reset()
    case.configure(profile_length=1, pass_limit=6)
    case.host("held")
    case.chip.hold_results(0)
    for index in cold:
        case.send(index)
    due_ns = 2 * SPECTRUM_NS + sum(case.pair_bound_ns(pair) for pair in case.chip.pairs[:RESULT_FIFO + 1])
    hold_ns = 1.25 * (due_ns + IMAGE_AGE_NS) + 20000
    case.wait(hold_ns)
    case.offered()
    case.backed()
    held = case.chip.take_results()
    check(held == RESULT_FIFO and case.chip.waited, "the cold hold keeps pair %s waiting" % held)
    case.held_status(waited=True)
    case.host("ready")
    case.drain()
    case.quiet()
    case.status()

    # With warm starts the next start values wait for the held result, so
    # the change never waits for room alone and waited stays clear
    case.step("reset, warm start, eight one-position profiles, host held as before")
    case.reset()
    case.configure(profile_length=1, warm_enable=1)
    case.host("held")
    for index in warm:
        case.send(index)
    due_ns = 2 * SPECTRUM_NS + sum(case.pair_bound_ns(pair) for pair in case.chip.pairs[:RESULT_FIFO + 1])
    hold_ns = 1.25 * (due_ns + IMAGE_AGE_NS) + 20000
    case.wait(hold_ns)
    case.offered()
    case.backed()
    case.held_status(waited=False)
    case.host("ready")
    case.drain()
    case.quiet()
    case.status()

    starts = [bool(fit["status"] & model.ST_WARM) for fit in case.chip.fits]
    check(not starts[0] and sum(starts) >= 5, "warm starts %s" % starts)
    check(not case.chip.waited, "waited set with warm starts")
    return case


# ==============================================================================
# Ring loads while a pair runs
# ==============================================================================

def fit_words(model, fit):
    return model.result_words(fit["params"], fit["status"], fit["passes"])


def run_load(model, lanes, period, name, title, change, after_prep):
    """Two profiles of four positions, the second with a ring load while pair
    (0, 1) runs. Position 0 converges early and position 1 runs to the pass
    limit, so the load can land either before position 0's result or after
    the start values of position 2 are prepared, and still before the start
    of pair (2, 3). That pair must run wholly under the loaded configuration,
    for slot A and slot B."""
    case = Case(model, name, title, lanes, period)
    spectra = [case.spectrum(bins) for bins in spread(4, 32)]
    pass_ns = case.pass_ns

    # The second profile's warm starts read the first profile's fits
    case.step("reset, one profile of four positions under the first configuration")
    case.reset()
    case.configure(warm_enable=0, pass_limit=9, conv_shift=12, lambda_start=-4,
                   start_width=4096, profile_length=4)
    for index in spectra:
        case.send(index)
    case.drain()
    case.status()

    # Pair (2, 3) with the start values of the configuration in force and the
    # rest of the loaded one
    loaded = dict(case.config, **change)
    mixed = []
    for position in (2, 3):
        bins = case.spectra[spectra[position]]
        start, warm = model.start_values(bins, case.config, case.chip.state[position])
        mixed.append(fit_words(model, model.fit_position(bins, start, loaded, lanes, warm)))

    case.step("the same profile at full rate, %s loaded %s position 0's result" % (
        ", ".join("%s %d" % item for item in sorted(change.items())),
        "after" if after_prep else "before"))
    awaited = case.words
    case.send(spectra[0])
    case.send(spectra[1])
    running = case.chip.pairs[-1]
    first_fit = case.chip.fits[-2]
    check(first_fit["position"] == 0 and first_fit["slot"] == "A",
          "%s: word %d is not position 0's first word" % (name, awaited))

    staged = case.stage(**change)
    case.send(spectra[2])
    case.send(spectra[3])
    expected = [fit_words(model, fit) for fit in case.chip.fits[-2:]]
    check(all(fit["position"] == position for fit, position in zip(case.chip.fits[-2:], (2, 3))),
          "%s: pair (2, 3) not formed" % name)

    # Times from the start of pair (0, 1). Position 0 ends at its decision in
    # the slot after its last pass, and pair (2, 3) starts at the model's
    # pair time.
    passes_a, passes_b = running["passes"]
    a_end_min = (2 * passes_a - 1) * pass_ns
    a_end_max = 2 * passes_a * pass_ns
    next_start = model.cycles_per_pair(passes_a, passes_b, lanes, running["pass_limit"]) * period
    if after_prep:
        # Positions 2 and 3 follow position 1 at the full rate, so the set of
        # pair (2, 3) is full when position 0's fit ends and its start values
        # are prepared then
        check(2 * SPECTRUM_NS + SETTLE_NS < a_end_min,
              "%s: set of pair (2, 3) filled after position 0's fit" % name)
        landing = a_end_max + SETTLE_NS + LOAD_WAIT_NS + LOAD_NS
        check(landing + pass_ns < next_start,
              "%s: load at %.0f ns not a slot before the next pair start at %.0f ns" % (
                  name, landing, next_start))
        case.await_word(awaited, 2 * SPECTRUM_NS + a_end_max + pass_ns + DRAIN_NS)
        case.wait(LOAD_WAIT_NS)
    else:
        # Times from the sends. Pair (0, 1) starts at the first slot
        # boundary after position 1 is stored and its start values are ready.
        start_max = 2 * SPECTRUM_NS + pass_ns + SETTLE_NS
        check(start_max + LOAD_NS < 2 * SPECTRUM_NS + a_end_min,
              "%s: load at %.0f ns after position 0's fit ends at %.0f ns" % (
                  name, start_max + LOAD_NS, 2 * SPECTRUM_NS + a_end_min))
        case.wait(start_max)
    case.load(staged)
    case.drain()
    case.status()

    # Without the load's start values the pair would return other words
    for slot, words, other in zip("AB", expected, mixed):
        check(words != other, "%s: slot %s returns the same words under both start values" % (
            name, slot))
    return case


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy whose model gives the results")
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flip-waited", action="store_true",
                        help="expect the opposite waited bit in the reads inside each hold")
    args = parser.parse_args()

    folder = os.path.join(args.source, "model")
    if not os.path.isfile(os.path.join(folder, "bsf_model.py")):
        stop("no model in %s" % folder)
    sys.path.insert(0, folder)
    model = importlib.import_module("bsf_model")

    cases = [run_odd(model, args.lanes, args.period, 0),
             run_odd(model, args.lanes, args.period, 1),
             run_held_single(model, args.lanes, args.period, args.flip_waited),
             run_load(model, args.lanes, args.period, "load_width_mid_pair",
                      "start width loaded after the next pair's start values are taken",
                      dict(start_width=1200), after_prep=True),
             run_load(model, args.lanes, args.period, "load_warm_mid_pair",
                      "warm start loaded after the next pair's start values are taken",
                      dict(warm_enable=1), after_prep=True),
             run_load(model, args.lanes, args.period, "load_width_before_result",
                      "start width under 512 loaded before the running pair's first result",
                      dict(start_width=300), after_prep=False)]

    os.makedirs(args.out, exist_ok=True)
    for case in cases:
        with open(os.path.join(args.out, case.name + ".case"), "w") as handle:
            handle.write(case.text())
        statuses = [fit["status"] for fit in case.chip.fits]
        print("%-24s %3d results since the last reset, %d failed, watchdog %.0f us" % (
            case.name, len(statuses), sum(bool(s & model.ST_FAILED) for s in statuses),
            (case.budget_ns * 1.5 + 200000) / 1000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
