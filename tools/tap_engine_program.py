#!/usr/bin/env python3
"""Program generator and instruction-level simulator of the tap controller's solve engine."""

import argparse
import sys

LAGS = 8
CODES = 8
SOLVE_BITS = 48
ENGINE_BITS = 36
RESPONSE_LOAD_SHIFT = 4
NOISE_LOAD = 16
CHANGE_LIMIT_LOG2 = 20
FOLLOW_PASSES = 4

KERNELS = {
    "RESPONSE_CLEAR": 1, "SET_COLUMN": 2, "MEASURE_SOLVE": 3, "PAIR_MEASURE": 4, "TAP_SETUP": 5,
    "PROJECT": 6, "STEP": 7, "FOLLOW": 8, "CHANGE_LIMIT": 9, "HELD_CROSS": 10,
}

# Pipeline offsets from the cycle in which an op leaves the ROM
DM_READY = 19        # first issue cycle that reads a word written by the op
SH_READY = 19        # shift register valid from this cycle
SH_ROUND_READ = 9    # rounding constant of the op that starts the sum
SH_SHIFT_READ = 11   # shifter of the op that finalizes
IX_READY = 17
IX_READ = 16
MX_READY = 18
MX_READ = 16
LATCH_READY = 19     # divider operand registers
DIVIDE_READ = 18     # a start loads the divider here
QUOTIENT_READY = 20  # plus the quotient bits: first issue cycle that reads the quotient
DIVIDE_FREE = 1      # plus the quotient bits: next start
QUOTIENT_SLOTS = 32
FIRST_ISSUE = 3      # the ROM answers three cycles after its address
BRANCH_CYCLES = 3    # a call or a return, and the two words fetched behind it

# Op types and fields, least significant first
TYPE_WAIT, TYPE_ISSUE, TYPE_CONTROL = 0, 1, 2
CONTROL_CALL, CONTROL_RETURN, CONTROL_END, CONTROL_BANK = 0, 1, 2, 3
ISSUE_FIELDS = [
    ("type", 2), ("a_addr", 9), ("a_limb", 2), ("b_src", 2), ("b_addr", 9), ("b_limb", 2), ("product", 1),
    ("pshift", 2), ("psub", 1), ("p_first", 1), ("p_last", 1), ("round30", 1), ("s_init", 1), ("s_sub", 1),
    ("fin", 1), ("fkind", 6), ("dest", 9),
]
OP_BITS = sum(width for _, width in ISSUE_FIELDS)
WAIT_BITS = 13
LIMB_FULL, LIMB_LOW, LIMB_HIGH, LIMB_ONE = 0, 1, 2, 3
LIMB_WORD = 3  # on the B side: the whole 64-bit word goes to the product sum in place of a product
SRC_DM, SRC_SUMS, SRC_QUOTIENT, SRC_IMM = 0, 1, 2, 3
PSHIFTS = [0, 1, 35, 70]

# Finalize kinds: shift, rounding, wrap, saturation, post-op, register and divider writes
SAT_CODES = {36: 0, 48: 1, 62: 2, 64: 3, 128: 4}
POSTS = ["none", "max1", "mxset", "mxmax", "mxout", "nshift_mx", "nshift1", "negclamp", "gt0", "lt0", "ge0", "sign",
         "bit0", "setix"]
DIVIDES = ["none", "latch_d", "latch_nh", "start", "recip"]
FIN_FIELDS = [
    ("shift_amount", 7), ("shift_right", 1), ("shift_left", 1), ("var", 2), ("round", 1), ("wrap", 1), ("sat", 3), ("post", 4), ("set_sh", 2), ("divide", 3),
    ("quotient_bits", 6), ("write", 1), ("indexed", 1),
]
FIN_BITS = sum(width for _, width in FIN_FIELDS)
SHIFT_SOURCES = {1: ("sh",), 2: ("sh1",)}


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else (low if value < low else value)


# Shift sources: the immediate, the normalization shift SH, or the setup shift SH1 of the current tap solve
class Fin:
    def __init__(self, shift=0, var=False, round=True, wrap=False, sat=64, post="none", set_sh=False,
                 divide="none", quotient_bits=0, write=True, indexed=False):
        # The engine takes a normalize shift into the shift registers only, and nothing else into them
        assert (post in ("nshift1", "nshift_mx")) == bool(set_sh) and not (set_sh and write), post
        self.fields = dict(shift=shift, var=int(var), round=int(round), wrap=int(wrap), sat=sat, post=post,
                           set_sh=int(set_sh), divide=divide, quotient_bits=quotient_bits, write=int(write),
                           indexed=int(indexed))

    def key(self):
        return tuple(sorted(self.fields.items()))


# Operands
ONE = ("one",)


def dm(addr, limb=LIMB_FULL):
    return ("dm", addr, limb)


def word(index, limb=LIMB_FULL):
    return ("sum", index, limb)


def quotient(index, limb=LIMB_FULL):
    return ("qf", index, limb)


def imm(value):
    return ("imm", value)


def limbs(operand, wide):
    # A value over 36 bits is two limbs: 35 unsigned bits, then the signed rest
    if operand[0] in ("one", "imm") or not wide:
        return [(operand, 0)]
    low = operand[:-1] + (LIMB_LOW,)
    high = operand[:-1] + (LIMB_HIGH,)
    return [(low, 0), (high, 35)]


def mul(a, a_wide, b, b_wide, double=False):
    passes = []
    for a_limb, a_shift in limbs(a, a_wide):
        for b_limb, b_shift in limbs(b, b_wide):
            shift = a_shift + b_shift
            if double:
                assert shift == 0
                shift = 1
            passes.append((a_limb, b_limb, shift))
    return passes


class Job:
    def __init__(self, name, fin, dest=0):
        self.name = name
        self.fin = fin
        self.dest = dest
        self.groups = []
        self.refinal = []

    def term(self, passes, round30=False, sub=False, negate=None):
        # negate: per-pass subtraction inside the group, for conjugates and complex products
        entries = []
        for index, (a, b, shift) in enumerate(passes):
            entries.append((a, b, shift, bool(negate[index]) if negate else False))
        self.groups.append(dict(passes=entries, round30=round30, sub=sub))
        return self

    def again(self, fin, dest=0):
        # Finalize the same sum once more, with a floor shift only
        self.refinal.append((fin, dest))
        return self

    def ops(self, kinds):
        ops = []
        for group_index, group in enumerate(self.groups):
            for pass_index, (a, b, shift, negate) in enumerate(group["passes"]):
                op = dict(type=TYPE_ISSUE, product=1, pshift=PSHIFTS.index(shift), psub=int(negate),
                          round30=int(group["round30"]))
                if a[0] == "one":
                    op["a_limb"] = LIMB_ONE
                else:
                    assert a[0] == "dm"
                    op["a_addr"], op["a_limb"] = a[1], a[2]
                if b[0] == "dm":
                    op.update(b_src=SRC_DM, b_addr=b[1], b_limb=b[2])
                elif b[0] == "sum":
                    op.update(b_src=SRC_SUMS, b_addr=b[1], b_limb=b[2])
                elif b[0] == "qf":
                    op.update(b_src=SRC_QUOTIENT, b_addr=b[1], b_limb=b[2])
                elif b[0] == "imm":
                    op.update(b_src=SRC_IMM, b_addr=b[1] & 0x1FF)
                else:
                    raise ValueError(b)
                if pass_index == 0:
                    op["p_first"] = 1
                if pass_index == len(group["passes"]) - 1:
                    op["p_last"] = 1
                    op["s_sub"] = int(group["sub"])
                    if group_index == 0:
                        op["s_init"] = 1
                        op["fkind"] = kinds.index(self.fin)
                ops.append(op)
        ops[-1].update(fin=1, fkind=kinds.index(self.fin), dest=self.dest)
        for fin, dest in self.refinal:
            assert not fin.fields["round"] or fin.fields["shift"] <= 0
            ops.append(dict(type=TYPE_ISSUE, fin=1, fkind=kinds.index(fin), dest=dest))
        return ops

    def all_fins(self):
        return [self.fin] + [fin for fin, _ in self.refinal]

    def reads(self):
        # (resource, op index, offset) of every read
        reads = []
        index = 0
        for group_index, group in enumerate(self.groups):
            for pass_index, (a, b, _, _) in enumerate(group["passes"]):
                for operand in (a, b):
                    if operand[0] == "dm":
                        reads.append((("dm", operand[1]), index, 0))
                    elif operand[0] == "qf":
                        reads.append((("qf", operand[1]), index, 0))
                if group_index == 0 and pass_index == len(group["passes"]) - 1:
                    f = self.fin.fields
                    if f["var"] and f["round"]:
                        reads.append((SHIFT_SOURCES[f["var"]], index, SH_ROUND_READ))
                index += 1
        last = index - 1
        for offset, fin in enumerate(self.all_fins()):
            f = fin.fields
            at = last + offset
            if f["var"]:
                reads.append((SHIFT_SOURCES[f["var"]], at, SH_SHIFT_READ))
            if f["indexed"]:
                reads.append((("ix",), at, IX_READ))
            if f["post"] in ("mxmax", "mxout", "nshift_mx"):
                reads.append((("mx",), at, MX_READ))
            if f["divide"] == "start":
                reads.append((("latch_d",), at, DIVIDE_READ))
                reads.append((("latch_nh",), at, DIVIDE_READ))
            if f["divide"] in ("start", "recip"):
                reads.append((("divider",), at, DIVIDE_READ))
        return reads

    def writes(self):
        # (resource, op index, ready offset) of every write
        writes = []
        last = sum(len(group["passes"]) for group in self.groups) - 1
        for offset, (fin, dest) in enumerate([(self.fin, self.dest)] + self.refinal):
            f = fin.fields
            at = last + offset
            if f["divide"] in ("start", "recip"):
                bits = f["quotient_bits"]
                writes.append((("qf", dest), at, QUOTIENT_READY + bits))
                writes.append((("divider",), at, DIVIDE_READ + DIVIDE_FREE + bits))
            elif f["write"]:
                writes.append((("dm", dest) if not f["indexed"] else ("dm_indexed", dest), at, DM_READY))
            if f["set_sh"] & 1:
                writes.append((("sh",), at, SH_READY))
            if f["set_sh"] & 2:
                writes.append((("sh1",), at, SH_READY))
            if f["post"] == "setix":
                writes.append((("ix",), at, IX_READY))
            if f["post"] in ("mxset", "mxmax"):
                writes.append((("mx",), at, MX_READY))
            if f["divide"] == "latch_d":
                writes.append((("latch_d",), at, LATCH_READY))
            if f["divide"] == "latch_nh":
                writes.append((("latch_nh",), at, LATCH_READY))
        return writes

    def length(self):
        return sum(len(group["passes"]) for group in self.groups) + len(self.refinal)


class Layout:
    def __init__(self, base, limit):
        self.next = base
        self.limit = limit
        self.names = {}

    def alloc(self, name, count=1):
        assert self.next + count <= self.limit, f"data memory full at {name}"
        self.names[name] = self.next
        self.next += count
        return self.names[name]


# Mailbox words
MBOX_CODE = 0
MBOX_NARROWED = 0
MBOX_DELTA = 1
MBOX_NOISE = 1
MBOX_VECTOR = 16
MBOX_MINUS = 32
MBOX_STEPS = 48
MBOX_PAIR_VALID = 56
MBOX_PAIR_RHO = 57
MBOX_PAIR_TOTAL = 58
MBOX_PAIR_SPEC = 59
MBOX_WITHIN = 60

# Sum bank words
WORD_CROSS = 0
WORD_AUTOCORR = 16
WORD_AUTOCORR_ODD = 32
WORD_RX_POWER = 48
WORD_REF_POWER = 49

DATA_WORDS = 512
SCRATCH_BASE = 384

# Engine state and values that pass between segments
STATE = Layout(64, SCRATCH_BASE)
G = STATE.alloc("G", 128)            # column j, lag k, part p at G + 16 j + 2 k + p
DELTA = STATE.alloc("DELTA")
DELTA2 = STATE.alloc("DELTA2")
RECIP = STATE.alloc("RECIP")
NOISE = STATE.alloc("NOISE")
LOAD = STATE.alloc("LOAD")
POSITIVE = STATE.alloc("POSITIVE")
L = STATE.alloc("L", 28)             # real factor below the diagonal
DIAG = STATE.alloc("DIAG", 8)
PROJ = STATE.alloc("PROJ", 8)
HELD = STATE.alloc("HELD", 16)
EVEN = STATE.alloc("EVEN", 16)       # normalized autocorrelation, even anchors
ODD = STATE.alloc("ODD", 16)
NORMAL = STATE.alloc("NORMAL", 36)   # normal matrix, then its scaled form, then the column residues
PRJ = STATE.alloc("PRJ", 8)
TERM = STATE.alloc("TERM", 8)
RHS = STATE.alloc("RHS", 8)
LOAD_RECIP = STATE.alloc("LOAD_RECIP", 2)  # load times reciprocal: low 64 bits, then the product over 2^35
LOW00 = EVEN

QF_INVERSE = 0
QF_RECIP = 8
QF_TOTAL, QF_RHO, QF_SPECTRUM = 9, 10, 11
QF_HELD = 16


def pair_index(row, column):
    return row * (row - 1) // 2 + column


def tri_index(row, column):
    return row * (row + 1) // 2 + column


def lower_entry(row, column):
    # Address of R'(row, column) and whether it is the conjugate of a stored entry
    if row >= column:
        base = EVEN if column % 2 == 0 else ODD
        return base + 2 * (row - column), False
    base = EVEN if row % 2 == 0 else ODD
    return base + 2 * (column - row), True


def apply_lower_passes(vector, wide, part):
    # One part of row i of R' times a complex lag vector at vector + 2 j, as (passes, negate) for each row
    rows = []
    for i in range(LAGS):
        passes, negate = [], []
        for j in range(LAGS):
            a, conj = lower_entry(i, j)
            if part == 0:
                # a.i v.i - a.q v.q, with a.q negated under the conjugate
                terms = [(a, vector + 2 * j, False), (a + 1, vector + 2 * j + 1, not conj)]
            else:
                # a.i v.q + a.q v.i
                terms = [(a, vector + 2 * j + 1, False), (a + 1, vector + 2 * j, conj)]
            for a_addr, b_addr, sub in terms:
                for item in mul(dm(a_addr), False, dm(b_addr), wide):
                    passes.append(item)
                    negate.append(sub)
        rows.append((passes, negate))
    return rows


class Segment:
    def __init__(self, name):
        self.name = name
        self.jobs = []
        self.scratch = Layout(SCRATCH_BASE, DATA_WORDS)

    def add(self, job):
        self.jobs.append(job)
        return job

    def temp(self, name, count=1):
        return self.scratch.alloc(name, count)


def copy_passes(operand, wide=True):
    # One pass that adds the whole word
    if operand[0] == "one":
        return [(ONE, imm(1), 0)]
    return [(ONE, operand[:-1] + (LIMB_WORD,), 0)]


FIN_SAT36_SHIFT = Fin(var=True, round=True, wrap=True, sat=36)
FIN_PLAIN = Fin()


def seg_norm_lower():
    # Normalized Toeplitz blocks of a bank, r0 scaled to 30 bits
    seg = Segment("norm_lower")
    seg.add(Job("r0", Fin(post="nshift1", set_sh=True, write=False))
            .term(copy_passes(word(WORD_AUTOCORR))))
    for l in range(LAGS):
        for part in (0, 1):
            seg.add(Job(f"even{l}{part}", FIN_SAT36_SHIFT, EVEN + 2 * l + part)
                    .term(copy_passes(word(WORD_AUTOCORR + 2 * l + part))))
            seg.add(Job(f"odd{l}{part}", FIN_SAT36_SHIFT, ODD + 2 * l + part)
                    .term(copy_passes(word(WORD_AUTOCORR_ODD + 2 * l + part))))
    return seg


def seg_normal_matrix():
    # Re(G^H R' G), saturated to 62 bits, and the shift of its largest diagonal entry
    seg = Segment("normal_matrix")
    through = seg.temp("through", 128)
    seg.add(Job("largest", Fin(post="mxset", write=False)).term([(ONE, imm(1), 0)]))
    for j in range(CODES):
        for part in (0, 1):
            for i, (passes, negate) in enumerate(apply_lower_passes(G + 16 * j, False, part)):
                seg.add(Job(f"through{j}{i}{part}", Fin(shift=30), through + 16 * j + 2 * i + part)
                        .term(passes, negate=negate))
        for i in range(j, CODES):
            passes = []
            for k in range(LAGS):
                for part in (0, 1):
                    passes += mul(dm(G + 16 * i + 2 * k + part), False, dm(through + 16 * j + 2 * k + part), False)
            post = "mxmax" if i == j else "none"
            seg.add(Job(f"normal{i}{j}", Fin(sat=62, post=post), NORMAL + tri_index(i, j)).term(passes))
    seg.add(Job("shift", Fin(post="nshift_mx", set_sh=3, write=False)).term([(ONE, imm(0), 0)]))
    return seg


def seg_setup_mid():
    # Floor, scaled matrix and load
    seg = Segment("setup_mid")
    floor = seg.temp("floor")
    floor_scaled = seg.temp("floor_scaled")
    least = seg.temp("least")
    trace = seg.temp("trace")
    negative = seg.temp("negative")
    eighth = seg.temp("eighth")
    seg.add(Job("floor", Fin(shift=17, round=False), floor).term(mul(dm(NOISE), False, dm(LOW00), False)))
    for i in range(CODES):
        for j in range(i + 1):
            seg.add(Job(f"scale{i}{j}", Fin(var=True, wrap=True), NORMAL + tri_index(i, j))
                    .term(copy_passes(dm(NORMAL + tri_index(i, j)), True)))
    seg.add(Job("floor_scaled", Fin(var=True, wrap=True), floor_scaled).term(copy_passes(dm(floor), True)))
    seg.add(Job("least", Fin(shift=-4, wrap=True), least).term(copy_passes(dm(floor_scaled), True)))
    passes = []
    for i in range(CODES):
        passes += copy_passes(dm(NORMAL + tri_index(i, i)), True)
    seg.add(Job("trace", Fin(wrap=True), trace).term(passes))
    seg.add(Job("negative", Fin(post="lt0"), negative).term(copy_passes(dm(trace), True)))
    seg.add(Job("eighth", Fin(shift=3, round=False), eighth)
            .term(copy_passes(dm(trace), True) + mul(dm(negative), False, imm(7), False)))
    seg.add(Job("mean_load", Fin(shift=RESPONSE_LOAD_SHIFT, round=False, post="mxset", write=False))
            .term(copy_passes(dm(eighth), True)))
    seg.add(Job("least_load", Fin(post="mxmax", write=False)).term(copy_passes(dm(least), True)))
    seg.add(Job("load", Fin(post="mxout"), LOAD).term([(ONE, imm(0), 0)]))
    seg.add(Job("load_recip", Fin(wrap=True), LOAD_RECIP)
            .term(mul(dm(LOAD), True, dm(RECIP), False))
            .again(Fin(shift=35, round=False), LOAD_RECIP + 1))
    return seg


def seg_factor():
    # Real LDL^T with the load, and the reciprocal of every diagonal entry
    seg = Segment("factor")
    e = seg.temp("e", 28)
    for j in range(CODES):
        for k in range(j):
            seg.add(Job(f"e{j}{k}", Fin(), e + pair_index(j, k))
                    .term(mul(dm(L + pair_index(j, k)), True, dm(DIAG + k), True), round30=True))
        diag = Job(f"d{j}", Fin(sat=48, post="max1"), DIAG + j)
        diag.term(copy_passes(dm(NORMAL + tri_index(j, j)), True) + copy_passes(dm(LOAD), True))
        for k in range(j):
            diag.term(mul(dm(L + pair_index(j, k)), True, dm(e + pair_index(j, k)), True), round30=True, sub=True)
        diag.again(Fin(sat=48, post="max1", divide="recip", quotient_bits=61, write=False), QF_INVERSE + j)
        seg.add(diag)
        for i in range(j + 1, CODES):
            residue = Job(f"t{i}{j}", Fin(sat=48), NORMAL + tri_index(i, j))
            residue.term(copy_passes(dm(NORMAL + tri_index(i, j)), True))
            for k in range(j):
                residue.term(mul(dm(L + pair_index(i, k)), True, dm(e + pair_index(j, k)), True),
                             round30=True, sub=True)
            seg.add(residue)
            seg.add(Job(f"l{i}{j}", Fin(sat=48), L + pair_index(i, j))
                    .term(mul(dm(NORMAL + tri_index(i, j)), True, quotient(QF_INVERSE + j), True), round30=True))
    return seg


def seg_proj_scale():
    seg = Segment("proj_scale")
    for j in range(CODES):
        seg.add(Job(f"proj{j}", Fin(var=2, wrap=True), PROJ + j).term(copy_passes(dm(PRJ + j), True)))
    return seg


def seg_measure_through():
    # Residual channel through R', projected on every column, times 64
    seg = Segment("measure_through")
    filtered = seg.temp("filtered", 16)
    seg.add(Job("noise", Fin(), NOISE).term(copy_passes(dm(MBOX_NOISE), False)))
    for part in (0, 1):
        for i, (passes, negate) in enumerate(apply_lower_passes(MBOX_VECTOR, False, part)):
            seg.add(Job(f"filtered{i}{part}", Fin(shift=30), filtered + 2 * i + part).term(passes, negate=negate))
    for j in range(CODES):
        passes = []
        for k in range(LAGS):
            for part in (0, 1):
                passes += mul(dm(G + 16 * j + 2 * k + part), False, dm(filtered + 2 * k + part), False)
        seg.add(Job(f"prj{j}", Fin(shift=-6, sat=48), PRJ + j).term(passes))
    return seg


def seg_project():
    # Pair cross-correlation, less the held one under a narrowed spectrum, projected on every column
    seg = Segment("project")
    low = seg.temp("low")
    narrowed = seg.temp("narrowed")
    held_scale = seg.temp("held_scale")
    cross = seg.temp("cross", 16)
    corrected = seg.temp("corrected", 16)
    seg.add(Job("r0", Fin(post="nshift1", set_sh=True, write=False))
            .term(copy_passes(word(WORD_AUTOCORR))))
    seg.add(Job("low", FIN_SAT36_SHIFT, low).term(copy_passes(word(WORD_AUTOCORR))))
    for k in range(2 * LAGS):
        seg.add(Job(f"cross{k}", FIN_SAT36_SHIFT, cross + k).term(copy_passes(word(WORD_CROSS + k))))
    seg.add(Job("narrowed", Fin(post="bit0"), narrowed).term([(dm(MBOX_NARROWED, LIMB_LOW), imm(1), 0)]))
    seg.add(Job("held_scale", Fin(), held_scale).term(mul(dm(low), False, dm(narrowed), False)))
    for k in range(2 * LAGS):
        seg.add(Job(f"corrected{k}", Fin(sat=36), corrected + k)
                .term(copy_passes(dm(cross + k), False))
                .term(mul(dm(HELD + k), True, dm(held_scale), False), round30=True, sub=True))
    for j in range(CODES):
        passes = []
        for k in range(LAGS):
            for part in (0, 1):
                passes += mul(dm(G + 16 * j + 2 * k + part), False, dm(corrected + 2 * k + part), False)
        seg.add(Job(f"prj{j}", Fin(sat=48), PRJ + j).term(passes))
    return seg


def seg_stiffness(dest):
    # Load times offset over delta, in the solve's units
    seg = Segment("stiffness" if dest == TERM else "stiffness_follow")
    for j in range(CODES):
        offset = dm(MBOX_VECTOR + j)
        passes = [(dm(LOAD_RECIP, LIMB_LOW), offset, 0), (dm(LOAD_RECIP + 1, LIMB_LOW), offset, 35),
                  (dm(LOAD_RECIP + 1, LIMB_HIGH), offset, 70)]
        seg.add(Job(f"term{j}", Fin(shift=24, sat=48), dest + j).term(passes))
    return seg


def seg_rhs(with_projection):
    seg = Segment("rhs_step" if with_projection else "rhs_measure")
    for j in range(CODES):
        passes = copy_passes(dm(PROJ + j), True)
        if with_projection:
            passes += copy_passes(dm(TERM + j), True)
        seg.add(Job(f"rhs{j}", Fin(sat=48), RHS + j).term(passes))
    return seg


def substitution_row(seg, name, dest, init, terms):
    # A long row sums all but its last term ahead, in two words, so the last term alone waits on the row before
    job = Job(name, Fin(sat=48), dest)
    if len(terms) < 4:
        job.term(copy_passes(dm(init)))
    else:
        partial = seg.temp(f"{name}_partial", 2)
        early = Job(f"{name}_early", Fin(wrap=True), partial).term(copy_passes(dm(init)))
        for passes in terms[:-1]:
            early.term(passes, round30=True, sub=True)
        early.again(Fin(shift=35, round=False), partial + 1)
        seg.add(early)
        job.term([(dm(partial, LIMB_LOW), imm(1), 0), (ONE, dm(partial + 1, LIMB_WORD), 35)])
        terms = terms[-1:]
    for passes in terms:
        job.term(passes, round30=True, sub=True)
    seg.add(job)


def seg_codes():
    # Real forward and back substitution, then code steps -2 delta u / 2^22
    # The first forward and the last back value equal their saturated inputs, so they are not copied
    seg = Segment("codes")
    forward = [RHS] + [seg.temp(f"forward{i}") for i in range(1, LAGS)]
    scaled = seg.temp("scaled", 8)
    back = [seg.temp(f"back{i}") for i in range(LAGS - 1)] + [scaled + LAGS - 1]
    for i in range(LAGS):
        if i > 0:
            terms = [mul(dm(L + pair_index(i, k)), True, dm(forward[k]), True) for k in range(i)]
            substitution_row(seg, f"forward{i}", forward[i], RHS + i, terms)
        seg.add(Job(f"scaled{i}", Fin(shift=44, sat=48), scaled + i)
                .term(mul(dm(forward[i]), True, quotient(QF_INVERSE + i), True)))
    for i in reversed(range(LAGS - 1)):
        terms = [mul(dm(L + pair_index(k, i)), True, dm(back[k]), True) for k in reversed(range(i + 1, LAGS))]
        substitution_row(seg, f"back{i}", back[i], scaled + i, terms)
    for j in range(CODES):
        seg.add(Job(f"code{j}", Fin(shift=22, post="negclamp"), MBOX_STEPS + j)
                .term(mul(dm(back[j]), True, dm(DELTA2), False)))
    return seg


def seg_follow_update():
    seg = Segment("follow_update")
    for j in range(CODES):
        seg.add(Job(f"follow{j}", Fin(), MBOX_VECTOR + j)
                .term(copy_passes(dm(MBOX_VECTOR + j), False) + copy_passes(dm(MBOX_STEPS + j), False)))
    return seg


def seg_follow_last():
    # The last pass adds its codes into the result words directly
    seg = Segment("follow_last")
    for j in range(CODES):
        seg.add(Job(f"out{j}", Fin(), MBOX_STEPS + j)
                .term(copy_passes(dm(MBOX_VECTOR + j), False) + copy_passes(dm(MBOX_STEPS + j), False)))
    return seg


def merged(name, *segments):
    # One segment from several, so that the scheduler overlaps them; shared scratch words only add order
    seg = Segment(name)
    for part in segments:
        seg.jobs += part.jobs
    return seg


def seg_change():
    # Channel change of a code step, its power through R' against the reference power
    seg = Segment("change")
    summed = seg.temp("summed", 16)
    change = seg.temp("change", 16)
    filtered = seg.temp("filtered", 16)
    limit = seg.temp("limit")
    for k in range(LAGS):
        for part in (0, 1):
            passes = []
            for j in range(CODES):
                passes += mul(dm(G + 16 * j + 2 * k + part), False, dm(MBOX_VECTOR + j), False)
            seg.add(Job(f"summed{k}{part}", Fin(sat=48), summed + 2 * k + part).term(passes))
            # The model multiplies the saturated sum by the reciprocal in 64 bits, so the product wraps
            seg.add(Job(f"wrapped{k}{part}", Fin(wrap=True), summed + 2 * k + part)
                    .term(mul(dm(summed + 2 * k + part), True, dm(RECIP), False)))
            seg.add(Job(f"change{k}{part}", Fin(shift=30), change + 2 * k + part)
                    .term(copy_passes(dm(summed + 2 * k + part), True)))
    # The wrapped product keeps the change within 34 bits, so it is one limb
    for part in (0, 1):
        for i, (passes, negate) in enumerate(apply_lower_passes(change, False, part)):
            seg.add(Job(f"filtered{i}{part}", Fin(shift=30), filtered + 2 * i + part).term(passes, negate=negate))
    seg.add(Job("limit", Fin(shift=CHANGE_LIMIT_LOG2 - 14, round=False), limit)
            .term(copy_passes(dm(LOW00), False)))
    job = Job("within", Fin(post="ge0"), MBOX_WITHIN).term(copy_passes(dm(limit), False))
    passes = []
    for k in range(2 * LAGS):
        passes += mul(dm(change + k), False, dm(filtered + k), True)
    job.term(passes, sub=True)
    seg.add(job)
    return seg


def seg_pair():
    # rho, total and spectrum of the pair sums, three divisions of 32 quotient bits
    seg = Segment("pair")
    cross = seg.temp("cross", 16)
    even = seg.temp("even", 16)
    valid = seg.temp("valid")
    wide = Fin(sat=128, divide="latch_d", write=False)
    seg.add(Job("reference", wide).term(copy_passes(word(WORD_REF_POWER))))
    seg.add(Job("received", Fin(shift=4, round=False, sat=128, divide="latch_nh", write=False))
            .term(copy_passes(word(WORD_RX_POWER)))
            .again(Fin(shift=-60, wrap=True, divide="start", quotient_bits=32, write=False), QF_TOTAL))
    seg.add(Job("valid", Fin(post="gt0"), valid).term(copy_passes(word(WORD_AUTOCORR))))
    seg.add(Job("r0", Fin(post="nshift1", set_sh=True, write=False))
            .term(copy_passes(word(WORD_AUTOCORR))))
    for k in range(2 * LAGS):
        seg.add(Job(f"cross{k}", FIN_SAT36_SHIFT, cross + k).term(copy_passes(word(WORD_CROSS + k))))
        seg.add(Job(f"even{k}", FIN_SAT36_SHIFT, even + k).term(copy_passes(word(WORD_AUTOCORR + k))))
    auto = []
    for k in range(2 * LAGS):
        auto += mul(dm(even + k), False, dm(even + k), False, double=k >= 2)
    seg.add(Job("auto", wide).term(auto))
    cross_energy = []
    for k in range(2 * LAGS):
        cross_energy += mul(dm(cross + k), False, dm(cross + k), False)
    seg.add(Job("cross_energy", Fin(shift=4, round=False, sat=128, divide="latch_nh", write=False))
            .term(cross_energy)
            .again(Fin(shift=-60, wrap=True, divide="start", quotient_bits=32, write=False), QF_RHO))
    seg.add(Job("r0_energy", wide).term(mul(dm(even), False, dm(even), False)))
    spread = []
    for k in range(1, 2 * LAGS):
        spread += mul(dm(even + k), False, dm(even + k), False, double=k >= 2)
    seg.add(Job("spread", Fin(shift=17, round=False, sat=128, divide="latch_nh", write=False))
            .term(spread)
            .again(Fin(shift=-47, wrap=True, divide="start", quotient_bits=32, write=False), QF_SPECTRUM))
    seg.add(Job("rho", Fin(), MBOX_PAIR_RHO).term(mul(dm(valid), False, quotient(QF_RHO), False)))
    seg.add(Job("total", Fin(), MBOX_PAIR_TOTAL).term(mul(ONE, False, quotient(QF_TOTAL), False)))
    seg.add(Job("spectrum", Fin(), MBOX_PAIR_SPEC).term(mul(dm(valid), False, quotient(QF_SPECTRUM), False)))
    seg.add(Job("valid_out", Fin(), MBOX_PAIR_VALID).term(copy_passes(dm(valid), False)))
    return seg


def seg_held():
    # Cross-correlation over r0, Q30, sixteen divisions of 37 quotient bits, since -2^35 / 2^29 needs 37
    seg = Segment("held")
    r0 = seg.temp("r0")
    cross = seg.temp("cross", 16)
    sign = seg.temp("sign", 16)
    seg.add(Job("r0", Fin(post="max1"), r0).term(copy_passes(word(WORD_AUTOCORR))))
    seg.add(Job("shift", Fin(post="nshift1", set_sh=True, write=False))
            .term(copy_passes(word(WORD_AUTOCORR))))
    seg.add(Job("scaled_r0", Fin(var=True, wrap=True, divide="latch_d", write=False))
            .term(copy_passes(dm(r0), True)))
    for k in range(2 * LAGS):
        seg.add(Job(f"cross{k}", FIN_SAT36_SHIFT, cross + k).term(copy_passes(word(WORD_CROSS + k))))
        seg.add(Job(f"sign{k}", Fin(post="sign"), sign + k).term(copy_passes(dm(cross + k), False)))
        seg.add(Job(f"magnitude{k}", Fin(shift=7, round=False, sat=128, divide="latch_nh", write=False))
                .term(mul(dm(cross + k), False, dm(sign + k), False))
                .again(Fin(shift=-57, wrap=True, divide="start", quotient_bits=37, write=False), QF_HELD + k))
    for k in range(2 * LAGS):
        seg.add(Job(f"held{k}", Fin(), HELD + k).term(mul(dm(sign + k), False, quotient(QF_HELD + k), True)))
    return seg


def seg_set_column():
    seg = Segment("set_column")
    positive = POSITIVE
    seg.add(Job("code", Fin(post="setix", write=False)).term([(dm(MBOX_CODE, LIMB_LOW), imm(1), 0)]))
    for k in range(2 * LAGS):
        seg.add(Job(f"column{k}", Fin(indexed=True), G + k)
                .term(copy_passes(dm(MBOX_VECTOR + k), False) + copy_passes(dm(MBOX_MINUS + k), False),
                      negate=[0, 1]))
    seg.add(Job("delta", Fin(), DELTA).term(copy_passes(dm(MBOX_DELTA), False)))
    seg.add(Job("delta2", Fin(), DELTA2).term(mul(dm(MBOX_DELTA), False, imm(2), False)))
    seg.add(Job("positive", Fin(post="gt0"), positive).term(copy_passes(dm(MBOX_DELTA), False)))
    seg.add(Job("divide", Fin(divide="recip", quotient_bits=30, write=False), QF_RECIP)
            .term(copy_passes(dm(MBOX_DELTA), False)))
    seg.add(Job("recip", Fin(), RECIP).term(mul(dm(positive), False, quotient(QF_RECIP), False)))
    return seg


def seg_clear():
    seg = Segment("clear")
    for address in list(range(G, G + 128)) + [DELTA, DELTA2, RECIP, NOISE]:
        seg.add(Job(f"clear{address}", Fin(), address).term([(ONE, imm(0), 0)]))
    return seg


def build_segments():
    segments = [seg_clear(), seg_set_column(), seg_norm_lower(), seg_measure_through(),
                merged("setup", seg_normal_matrix(), seg_setup_mid(), seg_factor()),
                merged("measure_rhs", seg_proj_scale(), seg_rhs(False)), seg_proj_scale(), seg_codes(), seg_pair(),
                seg_project(), merged("step_rhs", seg_stiffness(TERM), seg_rhs(True)), seg_stiffness(RHS),
                merged("follow_next", seg_follow_update(), seg_stiffness(RHS)), seg_follow_last(), seg_change(),
                seg_held()]
    return {segment.name: segment for segment in segments}


KERNEL_CALLS = {
    "RESPONSE_CLEAR": ["clear"],
    "SET_COLUMN": ["set_column"],
    "MEASURE_SOLVE": [("bank", 4), "norm_lower", "measure_through", "setup", "measure_rhs", "codes"],
    "PAIR_MEASURE": [("bank", 2), "pair"],
    "TAP_SETUP": [("bank", 1), "norm_lower", "setup"],
    "PROJECT": [("bank", 2), "project", "proj_scale"],
    "STEP": ["step_rhs", "codes"],
    "FOLLOW": ["stiffness_follow"] + ["codes", "follow_next"] * (FOLLOW_PASSES - 1) + ["codes", "follow_last"],
    "CHANGE_LIMIT": [("bank", 3), "norm_lower", "change"],
    "HELD_CROSS": [("bank", 2), "held"],
}


class Scheduled:
    def __init__(self, name, ops, length, first_reads, ready):
        self.name = name
        self.ops = ops                  # (cycle, op) in issue order
        self.length = length
        self.first_reads = first_reads  # resource: earliest read cycle of a value from before the segment
        self.ready = ready              # resource: cycle from which its last write can be read


def schedule(segment, kinds):
    # Keep the better of plain list scheduling and scheduling that holds the slot for the most urgent job
    plain = schedule_with(segment, kinds, False)
    holding = schedule_with(segment, kinds, True)
    return holding if finish(holding) < finish(plain) else plain


def finish(scheduled):
    return max([scheduled.length] + list(scheduled.ready.values()))


def schedule_with(segment, kinds, hold):
    jobs = segment.jobs
    reads = [job.reads() for job in jobs]
    writes = [job.writes() for job in jobs]

    # Keep program order between jobs that share a resource that one of them writes
    preds = [set() for _ in jobs]
    writer_of = [dict() for _ in jobs]
    last_writer = {}
    readers = {}
    for n in range(len(jobs)):
        read_set = {r for r, _, _ in reads[n]}
        write_set = {r for r, _, _ in writes[n]}
        for r in read_set:
            if r in last_writer:
                preds[n].add(last_writer[r])
                writer_of[n][r] = last_writer[r]
        for r in write_set:
            if r in last_writer:
                preds[n].add(last_writer[r])
            for reader in readers.get(r, []):
                if reader != n:
                    preds[n].add(reader)
        for r in read_set:
            readers.setdefault(r, []).append(n)
        for r in write_set:
            last_writer[r] = n
            readers[r] = []
    succs = [set() for _ in jobs]
    for n, pred in enumerate(preds):
        for p in pred:
            succs[p].add(n)

    # Priority is the longest path to the end of the segment
    priority = [0] * len(jobs)
    for n in reversed(range(len(jobs))):
        tail = 0
        for s in succs[n]:
            tail = max(tail, DM_READY + priority[s])
        priority[n] = jobs[n].length() + tail

    # List-schedule the jobs, each one's ops back to back. A job may fill the wait of a more urgent one
    # only if it ends before that one can start.
    ready = {}
    start_of = {}
    cycle = 0
    ops = []
    pending = set(range(len(jobs)))
    while pending:
        earliest = {}
        for n in pending:
            if not preds[n] <= start_of.keys():
                continue
            start = cycle
            for r, index, offset in reads[n]:
                if r in writer_of[n]:
                    start = max(start, ready[r] - index - offset)
            earliest[n] = start
        urgent = max(earliest, key=lambda n: (priority[n], -n))
        best = None
        for n, start in earliest.items():
            if start > cycle:
                continue
            if hold and n != urgent and earliest[urgent] > cycle and cycle + jobs[n].length() > earliest[urgent]:
                continue
            if best is None or priority[n] > priority[best] or (priority[n] == priority[best] and n < best):
                best = n
        if best is None:
            cycle = min(start for start in earliest.values() if start > cycle)
            continue
        start_of[best] = cycle
        for r, index, offset in writes[best]:
            ready[r] = cycle + index + offset
        for index, op in enumerate(jobs[best].ops(kinds)):
            ops.append((cycle + index, op))
        cycle += jobs[best].length()
        pending.remove(best)

    first_reads = {}
    for n in range(len(jobs)):
        for r, index, offset in reads[n]:
            if r not in writer_of[n]:
                at = start_of[n] + index + offset
                first_reads[r] = min(first_reads.get(r, at), at)
    return Scheduled(segment.name, ops, cycle, first_reads, ready)


def expand(resource):
    # An indexed column write may touch any column
    if resource[0] == "dm_indexed":
        return [("dm", resource[1] + 16 * column) for column in range(CODES)]
    return [resource]


class Program:
    def __init__(self):
        self.segments = build_segments()
        kinds = []
        for segment in self.segments.values():
            for job in segment.jobs:
                for fin in job.all_fins():
                    if fin.key() not in [kind.key() for kind in kinds]:
                        kinds.append(fin)
        self.kinds = kinds
        assert len(kinds) <= 64, len(kinds)
        # Jobs refer to kinds by equal keys
        keys = [kind.key() for kind in kinds]
        self.index = _KindIndex(keys)
        self.scheduled = {name: schedule(segment, self.index) for name, segment in self.segments.items()}
        self.build_rom()

    def build_rom(self):
        words = []
        kernel_entry = {}
        kernel_cycles = {}
        calls = []
        for kernel in KERNELS:
            kernel_entry[kernel] = len(words)
            code, cycles = self.compose(kernel)
            kernel_cycles[kernel] = cycles
            for item in code:
                if item[0] == "call":
                    calls.append((len(words), item[1]))
                    words.append(None)
                else:
                    words.append(item)
        segment_entry = {}
        for name, scheduled in self.scheduled.items():
            segment_entry[name] = len(words)
            cycle = 0
            for at, op in scheduled.ops:
                if at > cycle:
                    words += wait_words(at - cycle)
                words.append(("issue", op))
                cycle = at + 1
            if scheduled.length > cycle:
                words += wait_words(scheduled.length - cycle)
            words.append(("control", CONTROL_RETURN, 0))
        for address, name in calls:
            words[address] = ("control", CONTROL_CALL, segment_entry[name])
        self.words = words
        self.encoded = [encode(item) for item in words]
        self.kernel_entry = kernel_entry
        self.kernel_cycles = kernel_cycles
        self.segment_entry = segment_entry

    def compose(self, kernel):
        # Time every call from the start (cycle 0); the first op issues in cycle 3, and a call or a return
        # takes three cycles, its own and the two dropped words behind it
        code = []
        cycle = FIRST_ISSUE
        ready = {}
        for item in KERNEL_CALLS[kernel]:
            if isinstance(item, tuple):
                code.append(("control", CONTROL_BANK, item[1]))
                cycle += 1
                continue
            scheduled = self.scheduled[item]
            need = cycle + BRANCH_CYCLES
            for r, at in scheduled.first_reads.items():
                for each in expand(r):
                    if each in ready:
                        need = max(need, ready[each] - at)
            if need > cycle + BRANCH_CYCLES:
                code += wait_words(need - cycle - BRANCH_CYCLES)
                cycle = need - BRANCH_CYCLES
            code.append(("call", item))
            cycle += BRANCH_CYCLES
            for r, at in scheduled.ready.items():
                for each in expand(r):
                    ready[each] = max(ready.get(each, 0), cycle + at)
            cycle += scheduled.length + BRANCH_CYCLES
        last = max([cycle] + [value - 1 for value in ready.values()])
        if last > cycle:
            code += wait_words(last - cycle)
        code.append(("control", CONTROL_END, 0))
        return code, last + 1


class _KindIndex:
    def __init__(self, keys):
        self.keys = keys

    def index(self, fin):
        return self.keys.index(fin.key())


def wait_words(count):
    words = []
    while count > 0:
        step = min(count, (1 << WAIT_BITS) - 1)
        words.append(("wait", step))
        count -= step
    return words


def encode(item):
    if item[0] == "wait":
        return TYPE_WAIT | (item[1] << 2)
    if item[0] == "control":
        return TYPE_CONTROL | (item[1] << 2) | (item[2] << 4)
    op = item[1]
    value = 0
    position = 0
    for name, width in ISSUE_FIELDS:
        field = op.get(name, 0)
        assert 0 <= field < (1 << width), (name, field)
        value |= field << position
        position += width
    return value


def decode(value):
    kind = value & 3
    if kind == TYPE_WAIT:
        return ("wait", value >> 2)
    if kind == TYPE_CONTROL:
        return ("control", (value >> 2) & 3, value >> 4)
    op = {}
    position = 0
    for name, width in ISSUE_FIELDS:
        op[name] = (value >> position) & ((1 << width) - 1)
        position += width
    return ("issue", op)


def encode_fin(fin):
    f = dict(fin.fields)
    f["shift_amount"] = abs(f["shift"])
    f["shift_right"] = int(f["shift"] > 0)
    f["shift_left"] = int(f["shift"] < 0)
    f["sat"] = SAT_CODES[f["sat"]]
    f["post"] = POSTS.index(f["post"])
    f["divide"] = DIVIDES.index(f["divide"])
    value = 0
    position = 0
    for name, width in FIN_FIELDS:
        assert 0 <= f[name] < (1 << width), (name, f[name])
        value |= f[name] << position
        position += width
    return value


def decode_fin(value):
    f = {}
    position = 0
    for name, width in FIN_FIELDS:
        f[name] = (value >> position) & ((1 << width) - 1)
        position += width
    f["shift"] = f["shift_amount"] if f["shift_right"] else (-f["shift_amount"] if f["shift_left"] else 0)
    f["sat"] = {code: bits for bits, code in SAT_CODES.items()}[f["sat"]]
    f["post"] = POSTS[f["post"]]
    f["divide"] = DIVIDES[f["divide"]]
    return f


BANK_BITS = 10
BANK_WORDS = 1 << BANK_BITS


def emit(program, out):
    out.write("// Generated by tools/tap_engine_program.py, do not edit\n")
    out.write("// Microprogram of the tap controller's solve engine\n\n")
    out.write("module tap_engine_program (\n")
    out.write("  input  logic        dp_clk,\n")
    out.write("  input  logic        en,\n")
    out.write("  input  logic [13:0] addr,\n")
    out.write(f"  output logic [{OP_BITS - 1}:0] op,\n")
    out.write("  input  logic [3:0]  kernel,\n")
    out.write("  output logic [13:0] entry,\n")
    out.write("  input  logic [5:0]  kind,\n")
    out.write(f"  output logic [{FIN_BITS - 1}:0] fin\n")
    out.write(");\n\n")
    banks = (len(program.encoded) + BANK_WORDS - 1) // BANK_WORDS
    bank_bits = max(1, (banks - 1).bit_length())
    out.write("  // Each bank's block RAM output goes straight into a register, and the banks are picked after it,\n")
    out.write("  // because the block RAM's clock-to-output leaves no time for the pick in the same cycle.\n")
    out.write(f"  logic [{bank_bits - 1}:0]  bank_read, bank_held;\n\n")
    for bank in range(banks):
        words = program.encoded[bank * BANK_WORDS:(bank + 1) * BANK_WORDS]
        out.write(f"  logic [{OP_BITS - 1}:0] rom{bank} [{len(words)}];\n")
        out.write(f"  logic [{OP_BITS - 1}:0] read{bank}, held{bank};\n\n")
        out.write("  initial begin\n")
        for index, value in enumerate(words):
            out.write(f"    rom{bank}[{index}] = {OP_BITS}'h{value:0{(OP_BITS + 3) // 4}x};\n")
        out.write("  end\n\n")
        out.write("  always_ff @(posedge dp_clk)\n")
        out.write(f"    if (en) read{bank} <= rom{bank}[addr[{(len(words) - 1).bit_length() - 1}:0]];\n\n")
    out.write("  always_ff @(posedge dp_clk) begin\n")
    out.write("    if (en) begin\n")
    out.write(f"      bank_read <= addr[{BANK_BITS + bank_bits - 1}:{BANK_BITS}];\n")
    out.write("      bank_held <= bank_read;\n")
    for bank in range(banks):
        out.write(f"      held{bank}     <= read{bank};\n")
    out.write("    end\n")
    out.write("  end\n\n")
    out.write("  always_comb begin\n")
    out.write("    case (bank_held)\n")
    for bank in range(banks):
        out.write(f"      {bank_bits}'d{bank}: op = held{bank};\n")
    out.write("      default: op = '0;\n")
    out.write("    endcase\n")
    out.write("  end\n\n")
    out.write("  // Kernel entry points\n")
    out.write("  always_comb begin\n")
    out.write("    case (kernel)\n")
    for kernel, number in KERNELS.items():
        out.write(f"      4'd{number}: entry = 14'd{program.kernel_entry[kernel]};\n")
    out.write("      default: entry = 14'd0;\n")
    out.write("    endcase\n")
    out.write("  end\n\n")
    out.write("  // Finalize kinds, as a constant vector so that synthesis makes logic of it and not a ROM\n")
    out.write(f"  localparam logic [64*{FIN_BITS}-1:0] KINDS = {{\n")
    values = [encode_fin(program.kinds[index]) if index < len(program.kinds) else 0 for index in range(64)]
    for index in reversed(range(64)):
        separator = "," if index else ""
        out.write(f"    {FIN_BITS}'h{values[index]:0{(FIN_BITS + 3) // 4}x}{separator}\n")
    out.write("  };\n\n")
    out.write(f"  assign fin = KINDS[kind * {FIN_BITS} +: {FIN_BITS}];\n\n")
    if BANK_BITS + bank_bits < 14:
        out.write("  logic unused_program;\n\n")
        out.write(f"  assign unused_program = ^addr[13:{BANK_BITS + bank_bits}];\n\n")
    out.write("endmodule\n")


# Instruction-level simulator
MASK64 = (1 << 64) - 1
MASK76 = (1 << 76) - 1  # the divisor and the dividend head have 76 bits


def divide(denominator, high, low, bits):
    if high >= denominator:
        return (1 << bits) - 1
    remainder = high
    result = 0
    for step in range(bits):
        remainder = 2 * remainder + ((low >> (63 - step)) & 1)
        result <<= 1
        if remainder >= denominator:
            remainder -= denominator
            result |= 1
    return result


def bit_length(value):
    return value.bit_length()


class Engine:
    def __init__(self, program):
        self.program = program
        self.rom = [decode(value) for value in program.encoded]
        self.fins = [decode_fin(encode_fin(kind)) for kind in program.kinds]
        self.dm = [0] * DATA_WORDS
        self.qf = [0] * QUOTIENT_SLOTS
        self.sums = [[0] * 64 for _ in range(8)]
        self.sh = 0
        self.sh1 = 0
        self.mx = 0
        self.ix = 0
        self.bank = 0
        self.latch_d = 0
        self.latch_nh = 0
        self.p = 0
        self.s = 0
        self.range_errors = 0

    def operand(self, source, address, limb, side):
        if side == "a":
            if limb == LIMB_ONE:
                return 1
            value = self.dm[address]
        else:
            if source == SRC_IMM:
                return wrap(address, 9)
            if source == SRC_DM:
                value = self.dm[address]
            elif source == SRC_SUMS:
                value = self.sums[self.bank][address & 63]
            else:
                value = self.qf[address & 31]
        if limb == LIMB_FULL:
            if wrap(value, 36) != value:
                self.range_errors += 1
            return wrap(value, 36)
        if limb == LIMB_LOW:
            return value & ((1 << 35) - 1)
        return value >> 35

    def whole(self, source, address):
        if source == SRC_DM:
            return self.dm[address]
        if source == SRC_SUMS:
            return self.sums[self.bank][address & 63]
        return self.qf[address & 31]

    def shift_of(self, fin):
        return (fin["shift"], self.sh, self.sh1, 0)[fin["var"]]

    def run(self, kernel):
        pc = self.program.kernel_entry[kernel]
        cycle = FIRST_ISSUE
        back = None
        while True:
            item = self.rom[pc]
            if item[0] == "wait":
                cycle += item[1]
                pc += 1
                continue
            if item[0] == "control":
                _, kind, target = item
                cycle += BRANCH_CYCLES if kind in (CONTROL_CALL, CONTROL_RETURN) else 1
                if kind == CONTROL_CALL:
                    back = pc + 1
                    pc = target
                elif kind == CONTROL_RETURN:
                    pc = back
                elif kind == CONTROL_BANK:
                    self.bank = target
                    pc += 1
                else:
                    return cycle
                continue
            self.issue(item[1])
            cycle += 1
            pc += 1

    def issue(self, op):
        fin = self.fins[op["fkind"]]
        if op["product"]:
            if op["b_limb"] == LIMB_WORD and op["b_src"] != SRC_IMM:
                product = self.whole(op["b_src"], op["b_addr"]) << PSHIFTS[op["pshift"]]
            else:
                a = self.operand(SRC_DM, op["a_addr"], op["a_limb"], "a")
                b = self.operand(op["b_src"], op["b_addr"], op["b_limb"], "b")
                product = (a * b) << PSHIFTS[op["pshift"]]
            if op["psub"]:
                product = -product
            if op["p_first"]:
                self.p = wrap((1 << 29 if op["round30"] else 0) + product, 128)
            else:
                self.p = wrap(self.p + product, 128)
            if op["p_last"]:
                term = sat(self.p >> 30, 64) if op["round30"] else self.p
                if op["s_sub"]:
                    term = -term
                if op["s_init"]:
                    shift = self.shift_of(fin)
                    base = (1 << (shift - 1)) if fin["round"] and shift > 0 else 0
                else:
                    base = self.s
                self.s = wrap(base + term, 128)
        if op["fin"]:
            self.finalize(fin, op["dest"])

    def finalize(self, fin, dest):
        shift = self.shift_of(fin)
        value = self.s >> shift if shift > 0 else wrap(self.s << -shift, 128)
        if fin["wrap"]:
            value = wrap(value, 64)
        if fin["sat"] != 128:
            value = sat(value, fin["sat"])
        post = fin["post"]
        out = value
        if post == "max1":
            out = max(value, 1)
        elif post == "mxset":
            self.mx = value
        elif post == "mxmax":
            self.mx = max(self.mx, value)
        elif post == "mxout":
            out = self.mx
        elif post == "nshift_mx":
            out = bit_length(max(self.mx, 1)) - 30
        elif post == "nshift1":
            out = bit_length(max(value, 1)) - 30
        elif post == "negclamp":
            out = max(-65535, min(65535, -value))
        elif post == "gt0":
            out = int(value > 0)
        elif post == "lt0":
            out = int(value < 0)
        elif post == "ge0":
            out = int(value >= 0)
        elif post == "sign":
            out = -1 if value < 0 else 1
        elif post == "bit0":
            out = value & 1
        elif post == "setix":
            self.ix = value & 7
        if fin["set_sh"] & 1:
            self.sh = wrap(out, 7)
        if fin["set_sh"] & 2:
            self.sh1 = wrap(out, 7)
        divide_kind = fin["divide"]
        if divide_kind == "latch_d":
            self.latch_d = out & MASK76
        elif divide_kind == "latch_nh":
            self.latch_nh = out & MASK76
        elif divide_kind == "start":
            self.qf[dest & 31] = divide(self.latch_d, self.latch_nh, out & MASK64, fin["quotient_bits"])
        elif divide_kind == "recip":
            self.qf[dest & 31] = divide(out & MASK76, 0, 1 << 63, fin["quotient_bits"])
        if divide_kind == "none" and fin["write"]:
            address = dest + (16 * self.ix if fin["indexed"] else 0)
            self.dm[address] = wrap(out, 64)


def simulate(program, path, limit=None):
    # Vector file: sum BANK WORD VALUE, mbox ADDR VALUE, run KERNEL, expect ADDR VALUE, held K VALUE, case NAME
    engine = Engine(program)
    checks = failures = runs = 0
    name = "?"
    shown = 0
    with open(path) as vectors:
        for line_number, line in enumerate(vectors, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key = fields[0]
            if key == "case":
                name = fields[1]
                if limit is not None and runs >= limit:
                    break
            elif key == "sum":
                engine.sums[int(fields[1])][int(fields[2])] = int(fields[3])
            elif key == "mbox":
                engine.dm[int(fields[1])] = int(fields[2])
            elif key == "run":
                cycles = engine.run(fields[1])
                assert cycles == program.kernel_cycles[fields[1]]
                runs += 1
            elif key in ("expect", "held"):
                address = int(fields[1]) if key == "expect" else HELD + int(fields[1])
                got = engine.dm[address]
                checks += 1
                if got != int(fields[2]):
                    failures += 1
                    if shown < 20:
                        shown += 1
                        print(f"MISMATCH {name} line {line_number}: {key} {fields[1]} expected {fields[2]} got {got}")
            else:
                raise SystemExit(f"tap_engine_program: {path} line {line_number}: cannot parse '{line.strip()}'")
    return runs, checks, failures, engine.range_errors


def package_cycles(text):
    import re
    return {name: int(value) for name, value in re.findall(r"localparam int KERNEL_CYCLES_(\w+)\s*=\s*(\d+);", text)}


def update_package(text, cycles):
    import re
    for kernel, value in cycles.items():
        text, count = re.subn(r"(localparam int KERNEL_CYCLES_%s\s*=\s*)\d+;" % kernel, r"\g<1>%d;" % value, text)
        assert count == 1, kernel
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", help="SystemVerilog ROM to write")
    parser.add_argument("--check", help="fail unless this ROM equals the generated one")
    parser.add_argument("--simulate", help="vector file to run through the simulator")
    parser.add_argument("--limit", type=int, help="stop after this many kernel runs")
    parser.add_argument("--cycles", action="store_true", help="print each kernel's cycle count")
    parser.add_argument("--package", help="tap_pkg.sv whose cycle counts must equal the program's")
    parser.add_argument("--update-package", action="store_true", help="write the cycle counts into --package")
    args = parser.parse_args()

    program = Program()
    issued = sum(1 for item in program.words if item[0] == "issue")
    print(f"tap_engine_program: {len(program.words)} words, {issued} issued, {len(program.kinds)} finalize kinds, "
          f"{OP_BITS}-bit op")
    if args.cycles:
        for kernel, cycles in program.kernel_cycles.items():
            print(f"tap_engine_program: KERNEL_CYCLES_{kernel} = {cycles}")
    status = 0
    if args.output:
        with open(args.output, "w") as out:
            emit(program, out)
        print(f"tap_engine_program: wrote {args.output}")
    if args.check:
        import io
        text = io.StringIO()
        emit(program, text)
        try:
            with open(args.check) as committed:
                same = committed.read() == text.getvalue()
        except OSError as error:
            print(f"tap_engine_program: cannot read {args.check}: {error}")
            same = False
        print(f"tap_engine_program: {args.check} {'matches' if same else 'DIFFERS from'} the generator")
        status |= 0 if same else 1
    if args.package:
        with open(args.package) as package:
            text = package.read()
        if args.update_package:
            with open(args.package, "w") as package:
                package.write(update_package(text, program.kernel_cycles))
            print(f"tap_engine_program: wrote the cycle counts into {args.package}")
        else:
            found = package_cycles(text)
            same = found == program.kernel_cycles
            print(f"tap_engine_program: cycle counts in {args.package} {'match' if same else 'DIFFER from'} the program")
            if not same:
                for kernel, cycles in program.kernel_cycles.items():
                    if found.get(kernel) != cycles:
                        print(f"tap_engine_program:   {kernel}: package {found.get(kernel)}, program {cycles}")
            status |= 0 if same else 1
    if args.simulate:
        runs, checks, failures, range_errors = simulate(program, args.simulate, args.limit)
        print(f"tap_engine_program: {runs} kernel runs, {checks} checks, {failures} failed, "
              f"{range_errors} operands out of their limb range")
        if runs == 0 or checks == 0 or failures:
            status |= 1
        print(f"tap_engine_program: simulate {'PASS' if not (runs == 0 or checks == 0 or failures) else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
