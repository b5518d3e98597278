#!/usr/bin/env python3
import argparse
import math
import random
import sys

LOG_LIMIT = 0.7
RHO2_LIMIT = 0.98
TIE_MARGIN = 1e-9


def nearest(value):
    return math.floor(value + 0.5)


def tie_distance(value):
    return abs(abs(value - math.floor(value)) - 0.5)


class Logarithm:
    def __init__(self, table_bits):
        # with no table bits the mantissa is its own 6-bit linear logarithm
        if table_bits == 0:
            self.index_bits = 6
            self.table = list(range(64))
        else:
            self.index_bits = table_bits
            size = 1 << table_bits
            self.exact = [64 * math.log2(1 + (k + 0.5) / size) for k in range(size)]
            self.table = [nearest(value) for value in self.exact]

    def __call__(self, value):
        p = value.bit_length() - 1
        bits = self.index_bits
        if p >= bits:
            k = (value >> (p - bits)) & ((1 << bits) - 1)
        else:
            k = (value << (bits - p)) & ((1 << bits) - 1)
        return 64 * p + self.table[k]

    def bucket_error(self):
        size = 1 << self.index_bits
        worst = 0.0
        for k, entry in enumerate(self.table):
            low = 64 * math.log2(1 + k / size)
            high = 64 * math.log2(1 + (k + 1) / size)
            worst = max(worst, abs(entry - low), abs(entry - high))
        return worst

    def least_excluded_rho2(self):
        size = 1 << self.index_bits
        first_index = {}
        for remainder in range(64):
            first_index[remainder] = next(
                (k for k, entry in enumerate(self.table) if entry >= remainder), None)

        least = math.inf
        for index_candidate, entry_candidate in enumerate(self.table):
            for index_member, entry_member in enumerate(self.table):
                target = entry_candidate + entry_member
                octave, remainder = divmod(target, 64)
                k = first_index[remainder]
                if k is None:
                    power = 2.0 ** (octave + 1)
                else:
                    power = 2.0 ** octave * (1 + k / size)
                norms = (1 + (index_candidate + 1) / size) * (1 + (index_member + 1) / size)
                least = min(least, power / norms)
        return least


def derate_table():
    exact = {n: 64 * math.log2(1 - 2 ** (-n / 64)) for n in range(1, 512)}
    return exact, {n: nearest(value) for n, value in exact.items()}


def elements(signature):
    return signature[0::2], signature[1::2]


def pair_terms(member, candidate):
    member_i, member_q = elements(member)
    candidate_i, candidate_q = elements(candidate)
    ip_i = sum(mi * ci + mq * cq
               for mi, mq, ci, cq in zip(member_i, member_q, candidate_i, candidate_q))
    ip_q = sum(mi * cq - mq * ci
               for mi, mq, ci, cq in zip(member_i, member_q, candidate_i, candidate_q))
    norm_member = sum(value * value for value in member)
    norm_candidate = sum(value * value for value in candidate)
    return ip_i * ip_i + ip_q * ip_q, norm_candidate, norm_member


def fixed_derate(power, norm_candidate, norm_member, logarithm, table):
    if power == 0:
        return False, 0, None
    if power == norm_candidate * norm_member:
        return True, 0, 0
    x = logarithm(power) - logarithm(norm_candidate) - logarithm(norm_member)
    n = max(-x, 0)
    if n == 0:
        return True, 0, n
    if n >= 512:
        return False, 0, n
    return False, table[n], n


def clamp(value):
    return max(-128, min(127, value))


def signature_pairs(generator, count):
    extremes = [
        [127] * 32,
        [-128] * 32,
        [-128, 127] * 16,
        [127, -128] * 16,
        [1] + [0] * 31,
        [0, -128] + [0] * 30,
        [18, 6] * 16,
    ]
    for member in extremes:
        for candidate in extremes:
            yield member, candidate

    for index in range(count):
        shape = index % 4
        member = [generator.randint(-128, 127) for _ in range(32)]
        if shape == 0:
            candidate = [generator.randint(-128, 127) for _ in range(32)]
        elif shape == 1:
            noise = generator.choice([1, 2, 4, 8, 12, 16, 24, 32, 48, 64])
            scale = generator.uniform(-1.0, 1.0)
            candidate = [clamp(round(scale * value) + generator.randint(-noise, noise))
                         for value in member]
        elif shape == 2:
            used = generator.sample(range(16), generator.randint(1, 3))
            member = [0] * 32
            candidate = [0] * 32
            for e in used:
                for part in (2 * e, 2 * e + 1):
                    member[part] = generator.randint(-128, 127)
                    candidate[part] = clamp(member[part] + generator.randint(-3, 3))
        else:
            rotate = generator.randrange(4)
            candidate = []
            for e in range(16):
                i, q = member[2 * e], member[2 * e + 1]
                for _ in range(rotate):
                    i, q = -q, i
                candidate += [clamp(i + generator.randint(-2, 2)),
                              clamp(q + generator.randint(-2, 2))]
        if any(candidate) and any(member):
            yield member, candidate


def main():
    parser = argparse.ArgumentParser(
        description="Compare the fixed-point logarithm and derate with floating point.")
    parser.add_argument("--table-bits", type=int, default=8,
                        help="index bits of T, 0 for a plain 6-bit linear mantissa")
    parser.add_argument("--pairs", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not 0 <= arguments.table_bits <= 10:
        parser.error("--table-bits must lie between 0 and 10")

    failures = []
    logarithm = Logarithm(arguments.table_bits)
    derate_exact, derate = derate_table()

    # tables against their stated properties
    if arguments.table_bits == 8:
        closest = min(tie_distance(value) for value in logarithm.exact)
        if closest < TIE_MARGIN:
            failures.append(f"T has an entry {closest:.3g} from a tie")
        if min(logarithm.table) != 0 or max(logarithm.table) != 64:
            failures.append("T does not span 0 to 64")
    closest = min(tie_distance(value) for value in derate_exact.values())
    if closest < TIE_MARGIN:
        failures.append(f"D has an entry {closest:.3g} from a tie")
    if derate[1] != -418:
        failures.append(f"D[1] is {derate[1]}, not -418")
    if derate[482] == 0 or any(derate[n] != 0 for n in range(483, 512)):
        failures.append("D does not become 0 exactly at n = 483")
    print(f"table bits {arguments.table_bits}: L uses {len(logarithm.table)} entries, "
          f"D[1] = {derate[1]}, first zero of D at n = "
          f"{min(n for n in derate if all(derate[m] == 0 for m in range(n, 512)))}")

    # logarithm error
    values = list(range(1, 1 << 20))
    values += [(1 << p) + offset for p in range(20, 42) for offset in (-1, 0, 1)]
    generator = random.Random(arguments.seed)
    values += [generator.randrange(1, 1 << 42) for _ in range(100000)]
    sampled, sampled_value = max((abs(logarithm(value) - 64 * math.log2(value)), value)
                                 for value in values)
    bound = logarithm.bucket_error()
    print(f"worst logarithm error {sampled:.4f} steps at {sampled_value}, "
          f"{bound:.4f} over every mantissa (limit {LOG_LIMIT})")
    if max(sampled, bound) >= LOG_LIMIT:
        failures.append(f"logarithm error {max(sampled, bound):.4f} steps reaches {LOG_LIMIT}")

    # exclusion bound over every pair of mantissa buckets
    least = logarithm.least_excluded_rho2()
    print(f"least rho^2 that can be excluded {least:.5f} (limit {RHO2_LIMIT})")
    if least < RHO2_LIMIT:
        failures.append(f"a pair with rho^2 down to {least:.5f} can be excluded")

    # rho^2 0.917 reference pair
    power, norm_candidate, norm_member = 5515 ** 2, 5760, 5760
    rho2 = power / (norm_candidate * norm_member)
    excluded, step, n = fixed_derate(power, norm_candidate, norm_member, logarithm, derate)
    outcome = "excluded" if excluded else f"n {n}, derate {step}"
    print(f"rho^2 {rho2:.4f} (norms 5760, inner product 5515): {outcome}, "
          f"floating point {64 * math.log2(1 - rho2):.2f}")
    if excluded:
        failures.append(f"the rho^2 {rho2:.4f} case is excluded")

    # signature pairs
    checked = 0
    false_exclusions = []
    worst_derate = 0.0
    for member, candidate in signature_pairs(generator, arguments.pairs):
        power, norm_candidate, norm_member = pair_terms(member, candidate)
        if power == 0:
            continue
        checked += 1
        rho2 = power / (norm_candidate * norm_member)
        excluded, step, n = fixed_derate(power, norm_candidate, norm_member,
                                         logarithm, derate)
        if excluded and rho2 < RHO2_LIMIT:
            false_exclusions.append((rho2, member, candidate))
        if not excluded and rho2 <= 0.9:
            worst_derate = max(worst_derate, abs(step - 64 * math.log2(1 - rho2)))
    print(f"pairs {checked}, excluded with rho^2 below {RHO2_LIMIT}: {len(false_exclusions)}")
    print(f"worst derate error for rho^2 up to 0.9: {worst_derate:.2f} steps")
    if false_exclusions:
        rho2, member, candidate = min(false_exclusions)
        failures.append(f"{len(false_exclusions)} pairs excluded below rho^2 {RHO2_LIMIT}, "
                        f"least {rho2:.4f} (member {member}, candidate {candidate})")

    # identical signatures need the exact test where x misses 0
    kept = [norm for norm in range(1, (1 << 19) + 1)
            if not fixed_derate(norm * norm, norm, norm, logarithm, derate)[0]]
    print(f"identical signatures not excluded: {len(kept)} of {1 << 19} norms")
    if kept:
        failures.append(f"identical signatures of norm {kept[0]} are not excluded")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
