#!/usr/bin/env python3
# ---------------------------------------------------------------
# solver_program.py : solver core schedule and ROM generator
# ---------------------------------------------------------------
"""Schedules the solve of the specification (section 4.5) on one solver
core, allocates its registers, checks the result cycle by cycle and writes
rtl/solver_rom.sv and rtl/solver_program_pkg.sv.

    python3 model/solver_program.py            write the ROM and its package
    python3 model/solver_program.py --check    compare with the committed files
"""

import argparse
import pathlib
import sys

# ===============================================================
# Core timing
# ===============================================================
# An operation issued in cycle c is written back at the end of cycle
# c + FMA_WRITE and can be read by an operation issued in c + FMA_WRITE + 1.
FMA_WRITE = 4

# The reciprocal takes its operand from the multiply-add result of cycle s
# and writes its result at the end of cycle s + RECIP_WRITE.
RECIP_WRITE = 26

# Sum word k is written at the end of cycle k, word 0 into register 0 and
# the others where the ROM's write address points. No program write may use
# the port before the last sum word is in.
SUM_NAMES = ["N11", "N12", "N13", "N14", "N15", "N22", "N23", "N24", "N25",
             "N33", "N34", "N35", "N44", "N45", "N55",
             "G1", "G2", "G3", "G4", "G5"]
INTAKE_END = len(SUM_NAMES)

# The answer leaves the top's output register two cycles after the
# multiply-add writes its rounded word.
ANSWER_DELAY = 2

# register codes, below the constant codes
REGISTERS = 32

# Limits of the first and last answer word at the solver's output register,
# counted from the request cycle
ANSWER_LIMIT = 270
FINISH_LIMIT = 280

# Cycles by which a constant-only operation may precede its first reader
RELEASE_MARGIN = 2

# Preference for operations that end the life of their operands, weighed
# against their path length. It brings the peak from 21 registers to 19
# without a later answer.
FREE_WEIGHT = 80

ADDRESS_BITS = 8

# ===============================================================
# Operand codes
# ===============================================================
# Codes below 32 name a register. Constants use the codes from 32 up.
A_CONSTANTS = {"lambda": 32, "raw_a1": 33, "raw_a2": 34, "raw_b": 35,
               "raw_d1": 36, "raw_d2": 37}
B_CONSTANTS = {"one": 32, "sixteen": 33, "scale_d": 34}
C_CONSTANTS = {"minus_zero": 32, "minus_2p19": 33, "minus_2p7": 34,
               "c129": 35, "two_p23": 36}

ANSWER_ORDER = ["d1n", "d2n", "a1n", "a2n", "bn"]


class Operation:
    def __init__(self, name, a, b, c, negate=False, floor=False,
                 target="register", check=None, answer=0, text=""):
        self.name = name
        self.a = a
        self.b = b
        self.c = c
        self.negate = negate
        self.floor = floor
        self.target = target
        self.check = check
        self.answer = answer
        self.text = text
        self.issue = None

    def sources(self):
        return [s for s in (self.a, self.b, self.c) if not s.startswith("#")]


# ===============================================================
# Solve program in the written order
# ===============================================================
def build_program():
    program = []

    def fma(name, a, b, c, **options):
        program.append(Operation(name, a, b, c, **options))

    def mul(name, a, b, text):
        fma(name, a, b, "#minus_zero", text=text)

    # parameters into FP32
    fma("a1", "#raw_a1", "#one", "#minus_2p19", text="a1 = A1 2^-4")
    fma("a2", "#raw_a2", "#one", "#minus_2p19", text="a2 = A2 2^-4")

    # scaled matrix and gradient
    mul("M12", "a1", "N12", "M12 = mul(a1, N12)")
    mul("M14", "a2", "N14", "M14 = mul(a2, N14)")
    mul("T22", "a1", "N22", "mul(a1, N22)")
    mul("M22", "a1", "T22", "M22 = mul(a1, mul(a1, N22))")
    mul("M23", "a1", "N23", "M23 = mul(a1, N23)")
    mul("T24", "a2", "N24", "mul(a2, N24)")
    mul("M24", "a1", "T24", "M24 = mul(a1, mul(a2, N24))")
    mul("M25", "a1", "N25", "M25 = mul(a1, N25)")
    mul("M34", "a2", "N34", "M34 = mul(a2, N34)")
    mul("T44", "a2", "N44", "mul(a2, N44)")
    mul("M44", "a2", "T44", "M44 = mul(a2, mul(a2, N44))")
    mul("M45", "a2", "N45", "M45 = mul(a2, N45)")
    mul("R2", "a1", "G2", "R2 = mul(a1, G2)")
    mul("R4", "a2", "G4", "R4 = mul(a2, G4)")

    matrix = {(1, 1): "N11", (1, 2): "M12", (1, 3): "N13", (1, 4): "M14",
              (1, 5): "N15", (2, 2): "M22", (2, 3): "M23", (2, 4): "M24",
              (2, 5): "M25", (3, 3): "N33", (3, 4): "M34", (3, 5): "N35",
              (4, 4): "M44", (4, 5): "M45", (5, 5): "N55"}
    gradient = {1: "G1", 2: "R2", 3: "G3", 4: "R4", 5: "G5"}

    def entry(i, j):
        return matrix[(min(i, j), max(i, j))]

    # damped diagonal (M11 is the first pivot and goes to the reciprocal)
    for i in range(2, 6):
        source = entry(i, i)
        name = "K%d%d" % (i, i)
        fma(name, "#lambda", source, source, floor=True,
            text="M%d%d = fma(lambda, max(M%d%d, F), M%d%d)" % (i, i, i, i, i, i))
        matrix[(i, i)] = name

    # L D L^T factorization
    upper = {}
    lower = {}
    for j in range(1, 6):
        t = entry(j, j)
        for k in range(1, j):
            name = "S%d%d_%d" % (j, j, k)
            fma(name, upper[(j, k)], lower[(j, k)], t, negate=True,
                text="D%d -= U%d%d L%d%d" % (j, j, k, j, k))
            t = name
        # The last step of the pivot chain feeds the reciprocal.
        if j == 1:
            fma("D1", "#lambda", "N11", "N11", floor=True, target="recip",
                check="pivot", text="D1 = M11 = fma(lambda, max(M11, F), M11)")
        else:
            last = program.pop()
            fma("D%d" % j, last.a, last.b, last.c, negate=True, target="recip",
                check="pivot", text=last.text + ", pivot")
        for i in range(j + 1, 6):
            t = entry(i, j)
            for k in range(1, j):
                name = "S%d%d_%d" % (i, j, k)
                fma(name, upper[(i, k)], lower[(j, k)], t, negate=True,
                    text="U%d%d -= U%d%d L%d%d" % (i, j, i, k, j, k))
                t = name
            upper[(i, j)] = t
            name = "L%d%d" % (i, j)
            mul(name, t, "P%d" % j, "L%d%d = mul(U%d%d, P%d)" % (i, j, i, j, j))
            lower[(i, j)] = name

    # forward substitution
    z = {}
    for i in range(1, 6):
        t = gradient[i]
        for k in range(1, i):
            name = "Z%d_%d" % (i, k)
            fma(name, lower[(i, k)], z[k], t, negate=True,
                text="z%d -= L%d%d z%d" % (i, i, k, k))
            t = name
        z[i] = t

    # back substitution
    x = {}
    fma("x5", z[5], "P5", "#minus_zero", check="finite", text="x5 = mul(z5, P5)")
    x[5] = "x5"
    for i in range(4, 0, -1):
        t = "Y%d_0" % i
        mul(t, z[i], "P%d" % i, "mul(z%d, P%d)" % (i, i))
        for k in range(i + 1, 6):
            name = "Y%d_%d" % (i, k) if k < 5 else "x%d" % i
            fma(name, lower[(k, i)], x[k], t, negate=True,
                check="finite" if k == 5 else None,
                text="x%d -= L%d%d x%d" % (i, k, i, k))
            t = name
        x[i] = t

    # new parameters
    fma("a1_late", "#raw_a1", "#one", "#minus_2p19", text="a1 = A1 2^-4")
    fma("a2_late", "#raw_a2", "#one", "#minus_2p19", text="a2 = A2 2^-4")
    fma("b", "#raw_b", "#one", "#minus_2p19", text="b = B 2^-4")
    fma("d1", "#raw_d1", "#one", "#minus_2p7", text="d1 = D1 2^-16")
    fma("d2", "#raw_d2", "#one", "#minus_2p7", text="d2 = D2 2^-16")
    fma("e1", "#raw_d1", "#one", "#c129", negate=True, text="e1 = 1 - d1")
    fma("e2", "#raw_d2", "#one", "#c129", negate=True, text="e2 = 1 - d2")
    fma("a1n", "a1_late", "#one", "x1", check="finite", text="a1' = add(a1, x1)")
    fma("d1n", "e1", "x2", "d1", check="finite", text="d1' = fma(e1, x2, d1)")
    fma("a2n", "a2_late", "#one", "x3", check="finite", text="a2' = add(a2, x3)")
    fma("d2n", "e2", "x4", "d2", check="finite", text="d2' = fma(e2, x4, d2)")
    fma("bn", "b", "#one", "x5", check="finite", text="b' = add(b, x5)")

    # answer words, rounded to integers
    scale = {"d1n": "#scale_d", "d2n": "#scale_d", "a1n": "#sixteen",
             "a2n": "#sixteen", "bn": "#sixteen"}
    for index, source in enumerate(ANSWER_ORDER, start=1):
        fma("W%d" % index, source, scale[source], "#two_p23", target="answer",
            answer=index, text="word %d = round(%s)" % (index, source))

    return program


# ===============================================================
# Scheduling
# ===============================================================
def latency(producer):
    if producer.target == "recip":
        return FMA_WRITE + RECIP_WRITE + 1
    return FMA_WRITE + 1


def result_name(operation):
    if operation.target == "recip":
        return "P" + operation.name[1:]
    return operation.name


def schedule(program, release=None):
    release = release or {}
    producers = {result_name(op): op for op in program}
    consumers = {op.name: [] for op in program}
    for op in program:
        for source in op.sources():
            if source in producers:
                consumers[producers[source].name].append(op)

    # longest path to the last answer word
    priority = {}
    for op in reversed(program):
        tail = [latency(op) + priority[c.name] for c in consumers[op.name]]
        priority[op.name] = max(tail, default=0)

    ready_time = {name: k + 1 for k, name in enumerate(SUM_NAMES)}
    issue_busy = set()
    write_busy = set(range(INTAKE_END))
    recip_free = 0
    pending = [op for op in program if op.target != "answer"]
    answers = [op for op in program if op.target == "answer"]
    remaining = {}
    for op in program:
        for source in set(op.sources()):
            remaining[source] = remaining.get(source, 0) + 1
    def frees(candidate):
        return sum(1.0 / remaining[source] for source in set(candidate.sources()))

    cycle = 1
    checks_done = 0
    while pending:
        candidates = []
        for op in pending:
            if release.get(op.name, 0) > cycle:
                continue
            if any(ready_time.get(s, 1 << 30) > cycle for s in op.sources()):
                continue
            if op.target == "recip":
                capture = cycle + FMA_WRITE
                if capture < recip_free:
                    continue
                if capture + RECIP_WRITE in write_busy:
                    continue
            elif cycle + FMA_WRITE in write_busy:
                continue
            candidates.append(op)

        if candidates:
            op = max(candidates, key=lambda o: (priority[o.name] + FREE_WEIGHT * frees(o),
                                                -program.index(o)))
            op.issue = cycle
            issue_busy.add(cycle)
            pending.remove(op)
            for source in set(op.sources()):
                remaining[source] -= 1
            if op.target == "recip":
                capture = cycle + FMA_WRITE
                recip_free = capture + RECIP_WRITE
                write_busy.add(capture + RECIP_WRITE)
                ready_time[result_name(op)] = capture + RECIP_WRITE + 1
            else:
                write_busy.add(cycle + FMA_WRITE)
                ready_time[op.name] = cycle + FMA_WRITE + 1
            if op.check:
                checks_done = max(checks_done, cycle + FMA_WRITE)
        cycle += 1

    # Answer words issue on consecutive cycles, and every check has been
    # written before the first word leaves the multiply-add.
    start = checks_done - FMA_WRITE + 1
    while True:
        fits = all(ready_time[op.a] <= start + n for n, op in enumerate(answers))
        fits = fits and all(start + n not in issue_busy for n in range(len(answers)))
        if fits:
            break
        start += 1
    for n, op in enumerate(answers):
        op.issue = start + n


def schedule_late(program):
    """Schedules twice. Operations that read only constants wait in the
    second pass until shortly before their first reader issues, so that
    their results hold no register through the factorization."""
    schedule(program)
    readers = {}
    for op in program:
        for source in op.sources():
            readers.setdefault(source, []).append(op.issue)
    release = {}
    for op in program:
        if not op.sources() and op.name in readers:
            release[op.name] = min(readers[op.name]) - (FMA_WRITE + 1) - RELEASE_MARGIN
    for op in program:
        op.issue = None
    schedule(program, release)


# ===============================================================
# Register allocation
# ===============================================================
def allocate(program):
    written = {}
    last_read = {}
    for k, name in enumerate(SUM_NAMES):
        written[name] = k
    for op in program:
        if op.target == "register":
            written[op.name] = op.issue + FMA_WRITE
        elif op.target == "recip":
            written[result_name(op)] = op.issue + FMA_WRITE + RECIP_WRITE
        for source in op.sources():
            last_read[source] = max(last_read.get(source, 0), op.issue)

    # Sum words take the lowest free register, as any other value. The first
    # one arrives with the request, before the ROM drives the address.
    register = {}
    free_at = {}
    for name in sorted(written, key=lambda n: written[n]):
        if name not in last_read:
            raise SystemExit("value %s is written but never read" % name)
        choice = None
        for k in range(REGISTERS):
            if k not in free_at or free_at[k] <= written[name]:
                choice = k
                break
        if choice is None:
            raise SystemExit("more than %d registers are live" % REGISTERS)
        register[name] = choice
        free_at[choice] = last_read[name]
    if register[SUM_NAMES[0]] != 0:
        raise SystemExit("sum word 0 must go to register 0")
    return register


# ===============================================================
# ROM words
# ===============================================================
FIELDS = [("a_select", 6), ("b_select", 6), ("b_floor", 1), ("c_select", 6),
          ("negate", 1), ("write_enable", 1), ("write_select", 5),
          ("write_recip", 1), ("recip_load", 1), ("check_pivot", 1),
          ("check_finite", 1), ("answer_word", 3), ("sum_write", 1)]


def operand_code(source, constants, register):
    if source.startswith("#"):
        return constants[source[1:]]
    return register[source]


def build_words(program, register):
    length = max(op.issue for op in program) + FMA_WRITE
    words = [dict((field, 0) for field, _ in FIELDS) for _ in range(length + 1)]
    notes = [[] for _ in range(length + 1)]
    for op in program:
        word = words[op.issue]
        word["a_select"] = operand_code(op.a, A_CONSTANTS, register)
        word["b_select"] = operand_code(op.b, B_CONSTANTS, register)
        word["b_floor"] = int(op.floor)
        word["c_select"] = operand_code(op.c, C_CONSTANTS, register)
        word["negate"] = int(op.negate)
        notes[op.issue].append(op.text)

        done = words[op.issue + FMA_WRITE]
        if op.target == "register":
            done["write_enable"] = 1
            done["write_select"] = register[op.name]
        elif op.target == "recip":
            done["recip_load"] = 1
            back = words[op.issue + FMA_WRITE + RECIP_WRITE]
            back["write_enable"] = 1
            back["write_recip"] = 1
            back["write_select"] = register[result_name(op)]
        else:
            done["answer_word"] = op.answer
        if op.check == "pivot":
            done["check_pivot"] = 1
        if op.check == "finite":
            done["check_finite"] = 1

    # Sum words are written from the bus with the ROM's write address.
    for k, name in enumerate(SUM_NAMES[1:], start=1):
        words[k]["write_select"] = register[name]
        words[k]["sum_write"] = 1
        notes[k].append("sum word %s" % name)

    # Cycle 0 is the request cycle and has no ROM word.
    return words[1:], notes[1:]


def pack(word):
    value = 0
    for field, width in FIELDS:
        assert 0 <= word[field] < (1 << width), field
        value = (value << width) | word[field]
    return value


def word_width():
    return sum(width for _, width in FIELDS)


# ===============================================================
# Cycle-by-cycle check of the ROM words
# ===============================================================
def verify(program, words):
    """Runs the words on a register file that holds value names and checks
    that every operation reads exactly the values of the written program."""
    expected = {op.issue: op for op in program}
    register_file = {}
    pipeline = {}
    recip = None
    recip_result = None
    checked = set()
    answers = []
    for cycle in range(len(words) + 1):
        word = words[cycle - 1] if cycle >= 1 else None

        if word is not None and cycle in expected:
            op = expected[cycle]
            read = []
            for source, field, constants in ((op.a, "a_select", A_CONSTANTS),
                                             (op.b, "b_select", B_CONSTANTS),
                                             (op.c, "c_select", C_CONSTANTS)):
                code = word[field]
                if source.startswith("#"):
                    if code != constants[source[1:]]:
                        raise SystemExit("cycle %d: wrong constant" % cycle)
                    read.append(source)
                else:
                    if code >= REGISTERS:
                        raise SystemExit("cycle %d: constant for %s" % (cycle, source))
                    read.append(register_file.get(code))
            want = [s for s in (op.a, op.b, op.c)]
            if read != want:
                raise SystemExit("cycle %d: %s reads %s" % (cycle, op.name, read))
            if word["negate"] != int(op.negate) or word["b_floor"] != int(op.floor):
                raise SystemExit("cycle %d: %s has wrong flags" % (cycle, op.name))
            pipeline[cycle + FMA_WRITE] = op

        # writes at the end of the cycle
        writes = 0
        if cycle == 0:
            register_file[0] = SUM_NAMES[0]
            continue
        if word["sum_write"]:
            if cycle >= INTAKE_END:
                raise SystemExit("cycle %d: sum word after the intake" % cycle)
            register_file[word["write_select"]] = SUM_NAMES[cycle]
            writes += 1
        done = pipeline.get(cycle)
        if word["recip_load"]:
            if done is None or done.target != "recip":
                raise SystemExit("cycle %d: reciprocal loads no pivot" % cycle)
            if recip is not None:
                raise SystemExit("cycle %d: reciprocal busy" % cycle)
            recip = (cycle + RECIP_WRITE, result_name(done))
        if word["check_pivot"] or word["check_finite"]:
            if done is None or done.check is None:
                raise SystemExit("cycle %d: check without a result" % cycle)
            if word["check_pivot"] != int(done.check == "pivot"):
                raise SystemExit("cycle %d: wrong check" % cycle)
            if answers:
                raise SystemExit("cycle %d: check after an answer word" % cycle)
            checked.add(done.name)
        if word["answer_word"]:
            if done is None or done.target != "answer":
                raise SystemExit("cycle %d: answer without a word" % cycle)
            answers.append((cycle, done.answer, len(checked)))
        if word["write_enable"]:
            writes += 1
            if word["write_recip"]:
                if recip is None or recip[0] != cycle:
                    raise SystemExit("cycle %d: reciprocal not ready" % cycle)
                recip_result = recip[1]
                register_file[word["write_select"]] = recip_result
                recip = None
            else:
                if done is None or done.target != "register":
                    raise SystemExit("cycle %d: write without a result" % cycle)
                register_file[word["write_select"]] = done.name
        if writes > 1:
            raise SystemExit("cycle %d: two writes" % cycle)

    total_checks = sum(1 for op in program if op.check)
    if [a[1] for a in answers] != [1, 2, 3, 4, 5]:
        raise SystemExit("answer words out of order")
    if [a[0] - answers[0][0] for a in answers] != [0, 1, 2, 3, 4]:
        raise SystemExit("answer words not on consecutive cycles")
    if answers[0][2] != total_checks:
        raise SystemExit("a check falls after the first answer word")
    return answers[0][0]


# ===============================================================
# SystemVerilog output
# ===============================================================
def render_package(words, registers, first_answer):
    lines = []
    lines.append("// ---------------------------------------------------------------")
    lines.append("// solver_program_pkg.sv : solve program constants, generated by model/solver_program.py")
    lines.append("// ---------------------------------------------------------------")
    lines.append("")
    lines.append("package solver_program_pkg;")
    lines.append("")
    lines.append("  // program size")
    lines.append("  localparam int PROGRAM_WORDS = %d;" % len(words))
    lines.append("  localparam int REGISTERS     = %d;" % registers)
    lines.append("")
    lines.append("  // core cycle of the first answer word, counted from the request")
    lines.append("  localparam int FIRST_ANSWER  = %d;" % first_answer)
    lines.append("")
    lines.append("  // limits of the first and last answer word at the solver's output")
    lines.append("  localparam int ANSWER_DELAY  = %d;" % ANSWER_DELAY)
    lines.append("  localparam int ANSWER_LIMIT  = %d;" % ANSWER_LIMIT)
    lines.append("  localparam int FINISH_LIMIT  = %d;" % FINISH_LIMIT)
    lines.append("")
    lines.append("  // operand codes from 32 up")
    for name, code in A_CONSTANTS.items():
        lines.append("  localparam logic [5:0] A_%-10s = 6'd%d;" % (name.upper(), code))
    for name, code in B_CONSTANTS.items():
        lines.append("  localparam logic [5:0] B_%-10s = 6'd%d;" % (name.upper(), code))
    for name, code in C_CONSTANTS.items():
        lines.append("  localparam logic [5:0] C_%-10s = 6'd%d;" % (name.upper(), code))
    lines.append("")
    lines.append("  typedef struct packed {")
    for field, width in FIELDS:
        if width == 1:
            lines.append("    logic       %s;" % field)
        else:
            lines.append("    logic [%d:0] %s;" % (width - 1, field))
    lines.append("  } program_word_t;")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def render_rom(words, notes):
    width = word_width()
    lines = []
    lines.append("// ---------------------------------------------------------------")
    lines.append("// solver_rom.sv : solve program, generated by model/solver_program.py")
    lines.append("// ---------------------------------------------------------------")
    lines.append("")
    lines.append("module solver_rom")
    lines.append("  import solver_program_pkg::*;")
    lines.append("(")
    lines.append("  input  logic [%d:0]    address," % (ADDRESS_BITS - 1))
    lines.append("  output program_word_t word")
    lines.append(");")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (address)")
    digits = (width + 3) // 4
    for address, (word, note) in enumerate(zip(words, notes)):
        value = pack(word)
        if value == 0:
            continue
        comment = "  // " + "; ".join(note) if note else ""
        lines.append("      %d'd%-3d: word = %d'h%0*x;%s" % (
            ADDRESS_BITS, address, width, digits, value, comment))
    lines.append("      default: word = '0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="fail unless the generated files are up to date")
    parser.add_argument("--output", default=None,
                        help="folder for the generated files (default rtl/)")
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    folder = pathlib.Path(arguments.output) if arguments.output else root / "rtl"

    program = build_program()
    schedule_late(program)
    register = allocate(program)
    words, notes = build_words(program, register)
    first_answer = verify(program, words)
    registers = max(register.values()) + 1
    outputs = {
        folder / "solver_program_pkg.sv": render_package(words, registers, first_answer),
        folder / "solver_rom.sv": render_rom(words, notes),
    }

    print("operations        %d" % len(program))
    print("program words     %d" % len(words))
    print("registers         %d" % registers)
    print("first answer word %d cycles after the request" % (first_answer + ANSWER_DELAY))
    print("last answer word  %d cycles after the request" % (first_answer + 4 + ANSWER_DELAY))

    if first_answer + ANSWER_DELAY > ANSWER_LIMIT:
        print("the first answer word misses its limit of %d cycles" % ANSWER_LIMIT)
        return 1
    if first_answer + 4 + ANSWER_DELAY > FINISH_LIMIT:
        print("the last answer word misses its limit of %d cycles" % FINISH_LIMIT)
        return 1

    if arguments.check:
        stale = [str(path) for path, text in outputs.items()
                 if not path.exists() or path.read_text() != text]
        for path in stale:
            print("%s is not up to date" % path)
        return 1 if stale else 0
    for path, text in outputs.items():
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
