#!/usr/bin/env python3
"""LDL^H solve program generator for the leakage estimator's solve engine."""

import argparse
import sys

LAGS = 8

# Complex register file map; D uses the I half only
L_BASE = 0
E_BASE = 32
T_BASE = 64
D_BASE = 96
F_BASE = 104
Y_BASE = 112
B_BASE = 120

# Input bank: p'[k] at k, r_even'[l] at 8 + l, r_odd'[l] at 16 + l
P_INPUT = 0
EVEN_INPUT = 8
ODD_INPUT = 16

# Issue gaps from the op that writes a value to the first op that reads it. The engine writes a value
# 15 cycles after the op leaves its register, and forwards the three newest writes into the operand
# stage two cycles after the read, so a value can be read 13 steps later. The divider starts with the
# write and needs 32 cycles more.
RESULT_GAP = 13
RECIPROCAL_GAP = 15 + 32

# Op fields, least significant first
FIELDS = [
    ("issue", 1), ("init", 1), ("init_zero", 1), ("init_y", 1), ("add_load", 1), ("product", 1),
    ("hold", 1), ("negate", 1), ("shift36", 1), ("add_term", 1), ("write", 1), ("mode", 2), ("out", 1),
    ("last", 1), ("b_inv", 1), ("a_part", 1), ("b_part", 1), ("a_addr", 7), ("b_addr", 7), ("init_addr", 6),
    ("dest", 7), ("dest_q", 1),
]
MODE_SAT64, MODE_SAT48, MODE_DIAG = 0, 1, 2
I, Q = 0, 1


def pair_index(row, column):
    return row * (row - 1) // 2 + column


def matrix_input(row, column):
    # R'[i][j] below the diagonal: r_even[i-j] for even j, r_odd[i-j] for odd j
    return (EVEN_INPUT if column % 2 == 0 else ODD_INPUT) + row - column


class Job:
    """One value written to the register file: an initial value, then rounded terms."""

    def __init__(self, name, dest, part, mode, init=None, add_load=False, out=False):
        self.name = name
        self.dest = dest
        self.part = part
        self.mode = mode
        self.init = init
        self.add_load = add_load
        self.out = out
        self.terms = []
        self.divide = mode == MODE_DIAG

    def single(self, a, a_part, b, b_part=I, b_inv=False, shift36=False):
        self.terms.append([dict(product=1, add_term=1, shift36=int(shift36), a_addr=a, a_part=a_part,
                                b_addr=b, b_part=b_part, b_inv=int(b_inv))])
        return self

    def pair(self, a, b, first, second, negate=False):
        # Subtract rnd(a[first0] b[first1] +/- a[second0] b[second1], 30), one product a step: the first
        # product is held, and the second is added to it or subtracted in the step that follows
        self.terms.append([dict(product=1, hold=1, a_addr=a, b_addr=b, a_part=first[0], b_part=first[1]),
                           dict(product=1, a_addr=a, b_addr=b, a_part=second[0], b_part=second[1],
                                negate=int(negate))])
        return self

    def reads(self):
        # Values read by each op, for the scheduler
        reads = []
        for term in self.terms:
            for step in term:
                values = [("rf", step["a_addr"])]
                values.append(("inv", step["b_addr"]) if step.get("b_inv") else ("rf", step["b_addr"]))
                reads.append(values)
        if not reads:
            reads.append([])
        if self.init is not None and self.init[0] == "y":
            reads[0].append(("rf", Y_BASE + self.init[1] // 2))
        return reads

    def ops(self):
        ops = [dict(issue=1, **step) for term in self.terms for step in term] or [dict(issue=1)]
        ops[0]["init"] = 1
        if self.init is None:
            ops[0]["init_zero"] = 1
        else:
            ops[0]["init_y"] = int(self.init[0] == "y")
            ops[0]["init_addr"] = self.init[1]
        ops[0]["add_load"] = int(self.add_load)
        ops[-1].update(write=1, mode=self.mode, dest=self.dest, dest_q=self.part, out=int(self.out))
        return ops


def input_word(index, part):
    return ("input", 2 * index + part)


def build_jobs():
    jobs = []
    for j in range(LAGS):
        # E[k] = rnd(L[j][k] D[k], 30)
        for k in range(j):
            for part in (I, Q):
                jobs.append(Job(f"E{j}{k}{part}", E_BASE + pair_index(j, k), part, MODE_SAT64)
                            .single(L_BASE + pair_index(j, k), part, D_BASE + k))

        # D[j] = max(1, A[j][j] + load - sum rnd(Re(L[j][k] conj(E[k])), 30))
        diagonal_input = EVEN_INPUT if j % 2 == 0 else ODD_INPUT
        diag = Job(f"D{j}", D_BASE + j, I, MODE_DIAG, init=input_word(diagonal_input, I), add_load=True)
        for k in range(j):
            diag.pair(L_BASE + pair_index(j, k), E_BASE + pair_index(j, k), (I, I), (Q, Q))
        jobs.append(diag)

        # L[i][j] = rnd(sat48(A[i][j] - sum rnd(L[i][k] conj(E[k]), 30)) inv[j], 30)
        for i in range(j + 1, LAGS):
            real = Job(f"T{i}{j}0", T_BASE + pair_index(i, j), I, MODE_SAT48, init=input_word(matrix_input(i, j), I))
            imag = Job(f"T{i}{j}1", T_BASE + pair_index(i, j), Q, MODE_SAT48, init=input_word(matrix_input(i, j), Q))
            for k in range(j):
                real.pair(L_BASE + pair_index(i, k), E_BASE + pair_index(j, k), (I, I), (Q, Q))
                imag.pair(L_BASE + pair_index(i, k), E_BASE + pair_index(j, k), (Q, I), (I, Q), negate=True)
            jobs += [real, imag]
            for part in (I, Q):
                jobs.append(Job(f"L{i}{j}{part}", L_BASE + pair_index(i, j), part, MODE_SAT48)
                            .single(T_BASE + pair_index(i, j), part, j, b_inv=True))

    # Forward substitution z[i] = p'[i] - sum rnd(L[i][k] z[k], 30)
    for i in range(LAGS):
        real = Job(f"F{i}0", F_BASE + i, I, MODE_SAT48, init=input_word(P_INPUT + i, I))
        imag = Job(f"F{i}1", F_BASE + i, Q, MODE_SAT48, init=input_word(P_INPUT + i, Q))
        for k in range(i):
            real.pair(L_BASE + pair_index(i, k), F_BASE + k, (I, I), (Q, Q), negate=True)
            imag.pair(L_BASE + pair_index(i, k), F_BASE + k, (I, Q), (Q, I))
        jobs += [real, imag]

        # Scaled y[i] = rnd(z[i] inv[i], 36)
        for part in (I, Q):
            jobs.append(Job(f"Y{i}{part}", Y_BASE + i, part, MODE_SAT48)
                        .single(F_BASE + i, part, i, b_inv=True, shift36=True))

    # Back substitution W[i] = y[i] - sum rnd(conj(L[k][i]) W[k], 30), the newest W[k] last, which the
    # exact accumulator allows
    for i in reversed(range(LAGS)):
        real = Job(f"B{i}0", B_BASE + i, I, MODE_SAT48, init=("y", 2 * i), out=True)
        imag = Job(f"B{i}1", B_BASE + i, Q, MODE_SAT48, init=("y", 2 * i + 1), out=True)
        for k in reversed(range(i + 1, LAGS)):
            real.pair(L_BASE + pair_index(k, i), B_BASE + k, (I, I), (Q, Q))
            imag.pair(L_BASE + pair_index(k, i), B_BASE + k, (I, Q), (Q, I), negate=True)
        jobs += [real, imag]
    return jobs


def schedule(jobs):
    # Writers of every value; a complex word is ready once both of its halves are
    halves = {}
    for job in jobs:
        halves.setdefault(("rf", job.dest), []).append(job.name)
        if job.divide:
            halves[("inv", job.dest - D_BASE)] = [job.name]
    users = {job.name: [] for job in jobs}
    for job in jobs:
        for reads in job.reads():
            for value in reads:
                for name in halves.get(value, []):
                    if job.name not in users[name]:
                        users[name].append(job.name)

    # Priority is the longest path to the end of the program
    priority = {}
    for job in reversed(jobs):
        tail = 0
        for user in users[job.name]:
            tail = max(tail, (RECIPROCAL_GAP if job.divide else RESULT_GAP) + priority[user])
        priority[job.name] = len(job.ops()) + tail

    # List-schedule one op a cycle, a job's ops back to back, each op no earlier than its operands
    ready = {}
    program = []
    pending = list(jobs)
    cycle = 0
    while pending:
        best = None
        for job in pending:
            start = 0
            waiting = False
            for index, reads in enumerate(job.reads()):
                for value in reads:
                    for name in halves.get(value, []):
                        if name not in ready:
                            waiting = True
                        else:
                            start = max(start, ready[name][value[0]] - index)
            if waiting or start > cycle:
                continue
            if best is None or priority[job.name] > priority[best.name]:
                best = job
        if best is None:
            program.append(dict())
            cycle += 1
            continue
        ops = best.ops()
        program += ops
        last = cycle + len(ops) - 1
        ready[best.name] = {"rf": last + RESULT_GAP, "inv": last + RECIPROCAL_GAP}
        pending.remove(best)
        cycle += len(ops)
    program[-1]["last"] = 1
    return program


def encode(op):
    word = 0
    position = 0
    for name, width in FIELDS:
        value = op.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << position
        position += width
    return word, position


def emit(program, out):
    width = encode({})[1]
    # The engine fetches two steps past the last one, which must still read as idle
    address_bits = max(1, (len(program) + 1).bit_length())
    out.write("// Generated by tools/estimator_solve_program.py, do not edit\n")
    out.write("// LDL^H solve program of the estimator's solve engine\n\n")
    out.write("module estimator_solve_program (\n")
    out.write("  input  logic        clk,\n")
    out.write(f"  input  logic [{address_bits - 1}:0]  pc,\n")
    out.write(f"  output logic [{width - 1}:0] op,\n")
    out.write(f"  output logic [{address_bits - 1}:0]  steps\n")
    out.write(");\n\n")
    out.write(f"  assign steps = {address_bits}'d{len(program)};\n\n")
    out.write("  always_ff @(posedge clk) begin\n")
    out.write("    case (pc)\n")
    for index, op in enumerate(program):
        word, _ = encode(op)
        if word:
            out.write(f"      {address_bits}'d{index}: op <= {width}'h{word:0{(width + 3) // 4}x};\n")
    out.write("      default: op <= '0;\n")
    out.write("    endcase\n")
    out.write("  end\n\n")
    out.write("endmodule\n")
    return address_bits, width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="SystemVerilog ROM to write")
    args = parser.parse_args()
    program = schedule(build_jobs())
    with open(args.output, "w") as out:
        address_bits, width = emit(program, out)
    idle = sum(1 for op in program if not op.get("issue"))
    print(f"estimator_solve_program: {len(program)} steps, {len(program) - idle} issued, {idle} idle, "
          f"{address_bits}-bit pc, {width}-bit op")
    return 0


if __name__ == "__main__":
    sys.exit(main())
