from dataclasses import dataclass

import gf

CODE_LENGTH = 544
PARITY_SYMBOLS = 30
CORRECTABLE = 15
LOCATOR_TERMS = 16

CORRECTED = 0
MISCORRECTED = 1
UNCORRECTABLE = 2


@dataclass(frozen=True)
class Decision:
    category: int
    errors: int
    corrected: int
    length: int
    roots: int


def locator(index):
    return gf.alpha_power(CODE_LENGTH - 1 - index)


def syndromes(records):
    result = [0] * PARITY_SYMBOLS
    for index, error in records:
        step = locator(index)
        term = error
        for j in range(PARITY_SYMBOLS):
            result[j] ^= term
            term = gf.multiply(term, step)
    return result


def solve(syndrome):
    # INVERSIONLESS BERLEKAMP-MASSEY
    # Coefficients x^16 and above are dropped, as in the solver. Length is kept whole (0 to 30).
    current = [1] + [0] * (LOCATOR_TERMS - 1)
    previous = [1] + [0] * (LOCATOR_TERMS - 1)
    gamma = 1
    length = 0

    for r in range(PARITY_SYMBOLS):
        delta = 0
        for i in range(min(LOCATOR_TERMS - 1, r) + 1):
            delta ^= gf.multiply(current[i], syndrome[r - i])

        updated = [gf.multiply(gamma, current[0])]
        for i in range(1, LOCATOR_TERMS):
            updated.append(gf.multiply(gamma, current[i]) ^ gf.multiply(delta, previous[i - 1]))

        if delta != 0 and 2 * length <= r:
            previous = current
            length = r + 1 - length
            gamma = delta
        else:
            previous = [0] + previous[:-1]

        current = updated

    return current, length


def root_positions(coefficients):
    # CHIEN SEARCH
    # Position i is a root when the locator vanishes at alpha^-(543 - i).
    terms = [(k, gf.LOG[c]) for k, c in enumerate(coefficients) if c]
    positions = []
    for index in range(CODE_LENGTH):
        shift = CODE_LENGTH - 1 - index
        value = 0
        for k, logarithm in terms:
            value ^= gf.EXP[(logarithm - shift * k) % gf.ORDER]
        if value == 0:
            positions.append(index)
    return positions


def classify_syndromes(syndrome, errors):
    coefficients, length = solve(syndrome)
    roots = len(root_positions(coefficients))
    match = length <= CORRECTABLE and roots == length

    if errors <= CORRECTABLE:
        return Decision(CORRECTED, errors, errors, length, roots)
    if match:
        return Decision(MISCORRECTED, errors, length, length, roots)
    return Decision(UNCORRECTABLE, errors, 0, length, roots)


def classify(records):
    return classify_syndromes(syndromes(records), len(records))
