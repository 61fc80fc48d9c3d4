import argparse
import sys

from . import rdr_model as model


def ramp_shifted(slope, shift):
    """Projections of a linear ramp and of the ramp displaced by an integer shift."""
    reference = [slope * index for index in range(64)]
    current = [slope * (index - shift) for index in range(64)]
    return current, reference


def profile_of(values):
    """SAD profile from a list of the eleven values for s = -5..+5."""
    return {shift: value for shift, value in zip(range(-5, 6), values)}


def shift_checks(pick_shift, estimate_axis):
    """Hand-computed cases at R = 4 (SADs for s = -5..+5), and two at R = 2."""
    big = 10 ** 6
    checks = []

    def pick_shift4(profile):
        return pick_shift(profile, 4)

    # R = 2: minimum at +2 with SAD(+3) lower clamps to +2.5, and a plain fit at -2
    checks.append(("R=2 edge +2.5", pick_shift({-3: big, -2: big, -1: big, 0: big, 1: 400, 2: 100, 3: 50}, 2), 40))
    checks.append(("R=2 fit -1.8125", pick_shift({-3: 300, -2: 100, -1: 200, 0: big, 1: big, 2: big, 3: big}, 2),
                   -29))

    # integer shifts on a ramp: SAD(s) = 54 * slope * |s - k|, so the fit adds nothing
    for shift in (0, 2, -3, 4, -4):
        current, reference = ramp_shifted(100, shift)
        checks.append(("ramp shift %+d" % shift, estimate_axis(current, reference), 16 * shift))
    current, reference = ramp_shifted(100, 2)
    checks.append(("ramp SAD(+1)", model.sad_profile(current, reference)[1], 5400))

    # parabolic fraction: A=300, B=100, C=200 at s*=+1 gives q=floor(1600/300)=5, frac=+3
    checks.append(("fraction +3/16", pick_shift4(profile_of([big, big, big, big, big, 300, 100, 200, big, big, big])), 19))
    # A=100, B=0, C=120 at s*=0 gives den=220, num=-20, q=1, frac=-1
    checks.append(("fraction -1/16", pick_shift4(profile_of([big, big, big, big, 100, 0, 120, big, big, big, big])), -1))
    # A=120, B=0, C=100 gives +1/16
    checks.append(("fraction +1/16", pick_shift4(profile_of([big, big, big, big, 120, 0, 100, big, big, big, big])), 1))
    # B = C = 0 ties to s*=0, A=1000 gives q=16 and the fraction saturates at +8
    checks.append(("fraction +8/16", pick_shift4(profile_of([big, big, big, big, 1000, 0, 0, big, big, big, big])), 8))
    # true shift 3.75: minimum at +4 and SAD(+5) feeds the fit (A=400, B=100, C=600: den=800, num=-200, q=4, frac=-2)
    checks.append(("edge fit 3.875", pick_shift4(profile_of([big, big, big, big, big, big, big, big, 400, 100, 600])), 62))
    # minimum at +4 with SAD(+5) lower: estimate clamps to +4.5
    checks.append(("edge +4.5", pick_shift4(profile_of([big, big, big, big, big, big, big, big, 400, 100, 50])), 72))
    checks.append(("edge -4.5", pick_shift4(profile_of([50, 100, 400, big, big, big, big, big, big, big, big])), -72))
    # minimum at -4 with SAD(-5) higher: ordinary fit (A=300, B=100, C=200: num=+100, frac=+3)
    checks.append(("edge fit -3.8125", pick_shift4(profile_of([300, 100, 200, big, big, big, big, big, big, big, big])), -61))
    # flat profile: every SAD equal, s*=0 and a zero denominator
    checks.append(("flat", pick_shift4(profile_of([7] * 11)), 0))
    # ties go to the smaller |s|, then to the negative one
    # (A=50, B=10, C=60 at s*=-1: den=90, num=-10, q=1, frac=-1)
    checks.append(("tie -1 and +1", pick_shift4(profile_of([big, big, big, 50, 10, 60, 10, 50, big, big, big])), -17))
    checks.append(("tie 0 and +2", pick_shift4(profile_of([big, big, big, big, 30, 5, 30, 5, 30, big, big])), 0))
    return checks


def stack_checks(stack_update, resample):
    checks = []
    # die > 0: P = 480, m = 400, r = 80 > 40
    checks.append(("update exceed", stack_update((400, 100, 5), 120, 40), (404, 180, 6)))
    # r equal to the threshold is not an exceedance
    checks.append(("update at threshold", stack_update((400, 100, 5), 110, 40), (404, 140, 5)))
    # median within one grey level snaps to P
    checks.append(("median snap", stack_update((400, 0, 0), 101, 40), (404, 4, 0)))
    checks.append(("median down", stack_update((400, 0, 0), 90, 40), (396, 40, 0)))
    # sum saturates at 16 bits, count at 63
    checks.append(("sum saturation", stack_update((0, 65500, 63), 255, 0), (4, 65535, 63)))

    ramp = [[x for x in range(64)] for _ in range(64)]
    column = [[y for _ in range(64)] for y in range(64)]
    # half-pixel x shift: (128 x + 128 (x+1) + 128) >> 8 = x + 1, edge replicated at x = 63
    half = resample(ramp, 8, 0)
    checks.append(("resample +8/16 x=10", half[5][10], 11))
    checks.append(("resample +8/16 x=63", half[5][63], 63))
    # -1/16: ix = x - 1, fx = 15, (16 (x-1) + 240 x + 128) >> 8 = x
    minus = resample(ramp, -1, 0)
    checks.append(("resample -1/16 x=0", minus[0][0], 0))
    checks.append(("resample -1/16 x=20", minus[0][20], 20))
    # whole-pixel y shift of -4.5 clamps to row 0
    down = resample(column, 0, -72)
    checks.append(("resample y -4.5 row 2", down[2][7], 0))
    checks.append(("resample y -4.5 row 40", down[40][7], 36))
    return checks


def framing_checks():
    checks = []
    top = model.Top()
    zero = [0] * model.BEATS_PER_TILE
    header0 = model.header_word(5, 0, False)
    header1 = model.header_word(5, 1, True)
    # short die 0: padded, discarded, so die 1 becomes an orphan
    for index in range(700):
        top.beat(zero[index], index == 0, header0)
    for index in range(1024):
        top.beat(zero[index], index == 0, header1)
    checks.append(("short then orphan status", top.status, model.STATUS_SHORT | model.STATUS_ORPHAN))
    checks.append(("short then orphan discards", top.discards, 2))
    # long tile: beats after 1024 are dropped and flagged
    top = model.Top()
    for index in range(1030):
        top.beat(0, index == 0, header0)
    checks.append(("long tile status", top.status | (model.STATUS_SITE_OPEN if top.site_open else 0),
                   model.STATUS_LONG | model.STATUS_SITE_OPEN))
    # die 63 looks up table entry 0
    top = model.Top()
    top.thresholds[0] = (11, 22)
    top.site_open = True
    top.open_site = 5
    top.beat(0, True, model.header_word(5, 63, True))
    checks.append(("die 63 lookup", (top.exceed, top.count), (11, 22)))
    return checks


def broken_pick_shift(profile, search_range=4):
    """The planned fit before review: no outer SADs, ties to the positive side."""
    candidates = range(-search_range, search_range + 1)
    best = min(candidates, key=lambda shift: (profile[shift], abs(shift), -shift))
    before = profile[best - 1] if best > -search_range else profile[best]
    centre = profile[best]
    after = profile[best + 1] if best < search_range else profile[best]
    denominator = before - 2 * centre + after
    if denominator <= 0:
        return 16 * best
    numerator = before - after
    return 16 * best + max(-8, min(8, (16 * numerator) // (2 * denominator)))


def broken_stack_update(old, pixel, exceed_threshold):
    median, total, count = old
    residual = abs(4 * pixel - median)
    return 4 * pixel, total + residual, count + (1 if residual >= exceed_threshold else 0)


def main():
    parser = argparse.ArgumentParser(description="Checks the reference model against hand-computed values.")
    parser.add_argument("--broken", action="store_true",
                        help="run the same checks on a deliberately wrong model, which must fail")
    arguments = parser.parse_args()
    model.SEARCH_RANGE = 4

    if arguments.broken:
        def estimate_axis(current, reference):
            return broken_pick_shift(model.sad_profile(current, reference))
        checks = shift_checks(broken_pick_shift, estimate_axis)
        checks += stack_checks(broken_stack_update, model.resample)
    else:
        def estimate_axis(current, reference):
            return model.estimate_axis(current, reference)[0]
        checks = shift_checks(model.pick_shift, estimate_axis)
        checks += stack_checks(model.stack_update, model.resample)
        checks += framing_checks()

    failures = 0
    for name, got, expected in checks:
        if got != expected:
            failures += 1
            print("FAIL %-26s got %s, expected %s" % (name, got, expected))
    print("%d checks, %d failed" % (len(checks), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
