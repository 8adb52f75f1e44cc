import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="The partition's clock latency, as Tcl for the top's tree.")
    parser.add_argument("--report", required=True, help="the partition's routed clock report")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    if not report.get("pass"):
        sys.exit(f"error: {args.report} does not pass; the engine's tree misses its latency target")
    if report.get("parasitics") == "placement":
        sys.exit(f"error: {args.report} is an estimate; the top's taps need the routed tree")
    modes = report["modes"]
    with open(args.tcl, "w") as output:
        output.write(f"# From {args.report}: latency of the engine's registers behind its clk pin at SS, ps\n")
        output.write("set engine_clock_mean {" + " ".join(f"{mode} {figures['mean_ps']}" for mode, figures in modes.items()) + "}\n")
        output.write("set engine_clock_latest {" + " ".join(f"{mode} {figures['insertion_ps']}" for mode, figures in modes.items()) + "}\n")
        output.write(f"set engine_clock_tolerance {report['tolerance_ps']}\n")
    print(f"engine clock: mean {modes['func']['mean_ps']} ps, latest {modes['func']['insertion_ps']} ps in func "
          f"(target {report['target_ps']} +- {report['tolerance_ps']} ps)")


if __name__ == "__main__":
    main()
