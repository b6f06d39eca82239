"""Four-state power-up reset of the top's RTL: writes the file list, runs the simulator, prints the verdict."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
from bench_run import require_files, run_bench  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="the package first")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the bench, such as CDEQ_TOP=cdeq_top128; repeat for more")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command; the file list and top are appended")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    bench = os.path.join(HERE, "reset_x_tb.sv")
    sources = [*options.models, *options.rtl, bench]
    require_files("reset-x-check", sources)
    os.makedirs(options.out, exist_ok=True)
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"-I{os.path.dirname(os.path.abspath(options.rtl[0]))}\n")
        handle.writelines(f"+define+{define}\n" for define in options.define)
        handle.write("\n".join(sources) + "\n")
    print(f"reset-x-check: {len(options.rtl)} RTL files from {os.path.dirname(options.rtl[0]) or '.'}"
          + "".join(f", {define}" for define in options.define))
    log_path = os.path.join(options.out, "sim.log")
    return run_bench("reset-x-check", options.sim, file_list, "reset_x_tb", log_path, options.timeout)


if __name__ == "__main__":
    sys.exit(main())
