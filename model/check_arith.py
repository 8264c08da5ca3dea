#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arith_vectors as vectors
import exact

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "model")
HARNESS = os.path.join(ROOT, "model", "arith_harness.sv")
PACKAGE = os.path.join(ROOT, "model", "rop_model_pkg.sv")
CAPACITY = 1 << 15
RANDOM_COUNT = 6000
TIME_LIMIT = 300


class Tile:
    def __init__(self, fmt, base):
        self.fmt = fmt
        self.base = base & 0xFFFFC000
        self.quad_dropped = 0
        self.words = [0] * 1024

    def quad(self, qx, qy, mask, color, ctrl, konst):
        if self.fmt == "fp32" and qy & 16:
            self.quad_dropped = 1
            return
        for p in range(4):
            if not (mask >> p) & 1:
                continue
            x = 2 * qx + (p & 1)
            y = 2 * qy + (p >> 1)
            src = (color >> (128 * p)) & ((1 << 128) - 1)
            if self.fmt == "fp16":
                index = y * 32 + x
                shift = 64 * (index & 1)
                word = self.words[index >> 1]
                for c in range(4):
                    lane = shift + 16 * c
                    result = exact.blend_channel("fp16", ctrl, konst, c, src, (word >> lane) & 0xFFFF)
                    word = (word & ~(0xFFFF << lane)) | (result << lane)
                self.words[index >> 1] = word
            else:
                w = y * 32 + x
                word = self.words[w]
                result = 0
                for c in range(4):
                    result |= exact.blend_channel("fp32", ctrl, konst, c, src, exact.field(word, c)) << (32 * c)
                self.words[w] = result


def expected_results(vector_list):
    tile = Tile("fp32", 0)
    results = []
    for vector in vector_list:
        fmt, a, b, c = vector.fmt, vector.a, vector.b, vector.c
        kind = vector.kind
        if kind == vectors.KIND_ROUND32:
            value = exact.round_from32(fmt, a)
        elif kind == vectors.KIND_ONE_MINUS:
            value = exact.one_minus(fmt, a)
        elif kind == vectors.KIND_MUL:
            value = exact.mul(fmt, a, b)
        elif kind == vectors.KIND_FMA:
            value = exact.fma(fmt, a, b, c, vector.flags & 1, (vector.flags >> 1) & 1)
        elif kind == vectors.KIND_MIN:
            value = exact.vmin(fmt, a, b)
        elif kind == vectors.KIND_MAX:
            value = exact.vmax(fmt, a, b)
        elif kind == vectors.KIND_CLAMP:
            value = exact.clamp(fmt, a)
        elif kind == vectors.KIND_BLEND:
            value = exact.blend_channel(fmt, vector.ctrl, vector.konst, vector.channel,
                                        vector.src & ((1 << 128) - 1), a)
        elif kind == vectors.KIND_TILE_NEW:
            tile = Tile(fmt, a)
            value = 0
        elif kind == vectors.KIND_TILE_FILL:
            tile.words[a & 1023] = vector.src & ((1 << 128) - 1)
            value = 0
        elif kind == vectors.KIND_TILE_QUAD:
            tile.quad(a & 15, b & 31, c & 15, vector.src, vector.ctrl, vector.konst)
            value = 0
        elif kind == vectors.KIND_TILE_WORD:
            value = tile.words[a & 1023]
        elif kind == vectors.KIND_TILE_ADDRESS:
            value = (tile.base + 16 * (a & 1023)) & 0xFFFFFFFF
        elif kind == vectors.KIND_TILE_DROPPED:
            value = tile.quad_dropped
        else:
            raise ValueError("unknown vector kind %d" % kind)
        results.append(value)
    return results


def run(command, **options):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit("FAIL: cannot run %s: %s" % (command[0], error))


def build_harness(package):
    output = os.path.join(BUILD, "harness" if package == PACKAGE else "harness_other")
    if shutil.which("verilator") is None:
        sys.exit("FAIL: verilator is not on PATH")
    command = ["verilator", "--binary", "--timing", "-Wall", "-Wno-DECLFILENAME", "-j", "4", "--build-jobs", "4",
               "--top-module", "arith_harness", "-Mdir", output, "-o", "arith_harness",
               package, HARNESS]
    result = run(command)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("FAIL: harness build failed for %s" % package)
    return os.path.join(output, "arith_harness")


def simulate(binary, vector_path, expected_count):
    result = run([binary, "+vectors=" + vector_path])
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("FAIL: harness exited with %d on %s" % (result.returncode, vector_path))
    values = {}
    finished = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["result"] and len(fields) == 3:
            values[int(fields[1])] = int(fields[2], 16)
        elif fields[:1] == ["vectors"] and len(fields) == 2:
            finished = int(fields[1])
        elif line.startswith("- ") or not line.strip():
            continue
        else:
            sys.exit("FAIL: unparsed harness line: %s" % line)
    if finished != expected_count or len(values) != expected_count:
        sys.exit("FAIL: harness reported %s of %d vectors on %s" % (finished, expected_count, vector_path))
    return [values[index] for index in range(expected_count)]


def compare(label, vector_list, actual, limit, failures):
    expected = expected_results(vector_list)
    passed = 0
    for index, (vector, want, got) in enumerate(zip(vector_list, expected, actual)):
        if want == got:
            passed += 1
            continue
        failures.append(index)
        if len(failures) <= limit:
            print("MISMATCH %s #%d %s: model %x, exact %x" % (label, index, vector.name, got, want))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=PACKAGE, help="model package to check")
    parser.add_argument("--patch", help="apply this patch to a copy of the package and check the copy")
    parser.add_argument("--random", type=int, default=RANDOM_COUNT, help="number of random vectors")
    parser.add_argument("--seed", type=int, default=vectors.RANDOM_SEED)
    parser.add_argument("--show", type=int, default=20, help="mismatches to print")
    args = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    package = os.path.abspath(args.package)
    if args.patch:
        patched_dir = os.path.join(BUILD, "patched")
        os.makedirs(patched_dir, exist_ok=True)
        patched = os.path.join(patched_dir, "rop_model_pkg.sv")
        shutil.copyfile(package, patched)
        result = run(["patch", "--no-backup-if-mismatch", patched, os.path.abspath(args.patch)])
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit("FAIL: patch %s does not apply" % args.patch)
        package = patched
    if not os.path.isfile(package):
        sys.exit("FAIL: no package file %s" % package)

    # directed set must match its generator
    directed_path = os.path.join(ROOT, vectors.DIRECTED_PATH)
    try:
        with open(directed_path) as handle:
            directed_text = handle.read()
    except OSError as error:
        sys.exit("FAIL: cannot read directed vectors: %s" % error)
    if directed_text != vectors.directed_text():
        sys.exit("FAIL: %s is stale, rerun model/arith_vectors.py" % vectors.DIRECTED_PATH)
    directed = vectors.parse(directed_text)

    random_list = vectors.random_vectors(args.random, args.seed)
    random_path = os.path.join(BUILD, "arith_random.txt")
    with open(random_path, "w") as handle:
        handle.write(vectors.render(random_list, "random vectors, seed %d" % args.seed))

    for vector_list in (directed, random_list):
        if len(vector_list) >= CAPACITY:
            sys.exit("FAIL: %d vectors exceed the harness capacity" % len(vector_list))

    binary = build_harness(package)
    failures = []
    passed = 0
    for label, vector_list, path in (("directed", directed, directed_path), ("random", random_list, random_path)):
        actual = simulate(binary, path, len(vector_list))
        passed += compare(label, vector_list, actual, args.show, failures)

    print("model: %s" % os.path.relpath(package, ROOT))
    print("%d passed, %d failed" % (passed, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
