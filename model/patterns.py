import gf
import decoder


def shaped_values(positions, vanishing):
    # First value 1, the others solved
    rows = [[gf.power(decoder.locator(p), j) for p in positions[1:]] for j in vanishing]
    rhs = [gf.power(decoder.locator(positions[0]), j) for j in vanishing]
    rest = gf.solve_linear(rows, rhs)
    if rest is None or 0 in rest:
        raise ValueError("no error pattern of full weight on these positions")
    return [1] + rest


def codeword(rng, weight, excluded=()):
    # Weight 31 or more
    excluded = set(excluded)
    free = [p for p in range(decoder.CODE_LENGTH) if p not in excluded]
    while True:
        positions = rng.sample(free, weight)
        chosen = [rng.randrange(1, gf.FIELD_SIZE) for _ in range(weight - decoder.PARITY_SYMBOLS)]
        solved = positions[weight - decoder.PARITY_SYMBOLS:]
        target = decoder.syndromes(zip(positions, chosen))
        rows = [[gf.power(decoder.locator(p), j) for p in solved] for j in range(decoder.PARITY_SYMBOLS)]
        values = gf.solve_linear(rows, target)
        if values is None or 0 in values:
            continue
        return list(zip(positions, chosen + values))


def random_errors(rng, count, excluded=()):
    excluded = set(excluded)
    free = [p for p in range(decoder.CODE_LENGTH) if p not in excluded]
    return [(p, rng.randrange(1, gf.FIELD_SIZE)) for p in rng.sample(free, count)]


def combine(*patterns):
    total = {}
    for pattern in patterns:
        for index, error in pattern:
            total[index] = total.get(index, 0) ^ error
    return [(index, error) for index, error in sorted(total.items()) if error]


def miscorrection(rng, weight, extra):
    word = codeword(rng, weight)
    return combine(word, random_errors(rng, extra, excluded=[p for p, _ in word]))


def shortened_miscount(rng, real, virtual):
    # The virtual locators alpha^k (k = 544 to 1022) lie outside the shortened code. Their syndromes are
    # carried by 30 records at other positions, so L = real + virtual while only the real ones are roots.
    real_part = random_errors(rng, real)
    exponents = rng.sample(range(decoder.CODE_LENGTH, gf.ORDER), virtual)
    target = [0] * decoder.PARITY_SYMBOLS
    for exponent in exponents:
        error = rng.randrange(1, gf.FIELD_SIZE)
        for j in range(decoder.PARITY_SYMBOLS):
            target[j] ^= gf.multiply(error, gf.alpha_power(exponent * j))

    while True:
        carriers = rng.sample([p for p in range(decoder.CODE_LENGTH) if p not in {i for i, _ in real_part}],
                              decoder.PARITY_SYMBOLS)
        rows = [[gf.power(decoder.locator(p), j) for p in carriers] for j in range(decoder.PARITY_SYMBOLS)]
        values = gf.solve_linear(rows, target)
        if values is not None and 0 not in values:
            return combine(real_part, list(zip(carriers, values)))


# R1 CASES

def case_a():
    positions = list(range(30))
    values = shaped_values(positions, range(1, decoder.PARITY_SYMBOLS))
    return list(zip(positions, values))


def case_b(rng):
    word = case_a()
    return combine(word, random_errors(rng, 14, excluded=[p for p, _ in word]))


def case_c():
    positions = list(range(decoder.CODE_LENGTH - 30, decoder.CODE_LENGTH))
    values = shaped_values(positions, range(decoder.PARITY_SYMBOLS - 1))
    return list(zip(positions, values))
