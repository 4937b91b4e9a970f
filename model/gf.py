FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
ORDER = FIELD_SIZE - 1
POLYNOMIAL = 0x409  # x^10 + x^3 + 1

EXP = [0] * (2 * ORDER)
LOG = [0] * FIELD_SIZE


def _build_tables():
    value = 1
    for exponent in range(ORDER):
        EXP[exponent] = value
        EXP[exponent + ORDER] = value
        LOG[value] = exponent
        value <<= 1
        if value & FIELD_SIZE:
            value ^= POLYNOMIAL

    if value != 1 or len(set(EXP[:ORDER])) != ORDER:
        raise RuntimeError("x^10 + x^3 + 1 is not primitive")


_build_tables()


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def divide(a, b):
    return multiply(a, inverse(b))


def alpha_power(exponent):
    return EXP[exponent % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def multiply_bitwise(a, b):
    product = 0
    for bit in range(FIELD_BITS):
        if (b >> bit) & 1:
            product ^= a << bit

    for bit in range(2 * FIELD_BITS - 2, FIELD_BITS - 1, -1):
        if (product >> bit) & 1:
            product ^= POLYNOMIAL << (bit - FIELD_BITS)
    return product


def solve_linear(matrix, rhs):
    # Gaussian elimination, returns one solution or None when inconsistent
    rows = len(matrix)
    columns = len(matrix[0])
    work = [list(matrix[r]) + [rhs[r]] for r in range(rows)]
    pivots = []
    row = 0
    for column in range(columns):
        pivot = next((r for r in range(row, rows) if work[r][column]), None)
        if pivot is None:
            continue
        work[row], work[pivot] = work[pivot], work[row]
        scale = inverse(work[row][column])
        work[row] = [multiply(scale, v) for v in work[row]]
        for r in range(rows):
            if r != row and work[r][column]:
                factor = work[r][column]
                work[r] = [v ^ multiply(factor, w) for v, w in zip(work[r], work[row])]
        pivots.append(column)
        row += 1
        if row == rows:
            break

    if any(work[r][columns] for r in range(row, rows)):
        return None
    solution = [0] * columns
    for r, column in enumerate(pivots):
        solution[column] = work[r][columns]
    return solution
