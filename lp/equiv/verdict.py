import argparse
import json
import pathlib
import re
import sys


def matches(pattern, name):
    regex = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(regex, name) is not None


def task_result(folder):
    status_file = folder / "status"
    log_file = folder / "logfile.txt"
    if not status_file.is_file() or not log_file.is_file():
        return {"status": "MISSING", "seconds": None, "note": "no status or log"}
    status = status_file.read_text().split()[0]
    log = log_file.read_text()
    elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    result = {"status": status, "seconds": int(elapsed.group(1)) if elapsed else None, "note": ""}
    failed = sorted(set(re.findall(r"Assert failed in \S+: (\S+)", log)))
    result["failed"] = failed
    if failed:
        result["note"] = "fails " + ", ".join(failed)
    if re.search(r"returned FAIL( for basecase)?\n", log) and list(folder.glob("engine_*/trace*.vcd")):
        result["trace"] = "from reset"
        steps = re.findall(r"Checking assertions in step (\d+)", log)
        if steps:
            result["note"] += f" in step {steps[-1]}, trace from reset"
    elif re.search(r"returned FAIL for induction", log):
        result["trace"] = "induction"
        result["note"] += " (induction step only, no trace from reset)"
    reached = re.findall(r"Reached cover statement in step (\d+)", log)
    if reached:
        result["note"] = f"cover reached in step {max(int(step) for step in reached)}"
    if status == "TIMEOUT":
        result["note"] = "time bound reached, undecided"
    return result


# Every group must be proved and the cover reached, and a task that left no
# status or any status but PASS fails the unit. With --expect-fail the
# group's bounded run must instead reach one of its checks failed from the
# common reset, with a trace, the group must stay unproved and the groups
# before it proved.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--dir", required=True, help="the unit's build folder")
    parser.add_argument("--expect-fail", help="the group that a bad case must fail")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    units = json.loads((pathlib.Path(__file__).resolve().parent / "units.json").read_text())
    unit = units[args.unit]
    groups = [group for group, _ in unit["groups"]]
    tasks = groups + ["cover"]
    if args.expect_fail:
        tasks.append(f"trace_{args.expect_fail}")
    if args.expect_fail and args.expect_fail not in groups:
        sys.exit(f"verdict: no group {args.expect_fail} in {args.unit}")

    rows = []
    ok = True
    for task in tasks:
        result = task_result(folder / f"{args.unit}_{task}")
        depth = unit["depth"] if task in groups else unit["bmc_depth"]
        rows.append((task, depth, result))
        if not args.expect_fail:
            ok = ok and result["status"] == "PASS"
        elif task.startswith("trace_"):
            patterns = dict(unit["groups"])[args.expect_fail]
            named = [name for name in result.get("failed", []) if any(matches(p, name) for p in patterns)]
            ok = ok and result["status"] == "FAIL" and result.get("trace") == "from reset" and bool(named)
        elif task == args.expect_fail:
            ok = ok and result["status"] != "PASS"
        elif task == "cover" or groups.index(task) < groups.index(args.expect_fail):
            ok = ok and result["status"] == "PASS"
        else:
            result["note"] = f"assumes group {args.expect_fail}, not judged"

    # SUMMARY
    lines = []
    record = folder / "miter.json"
    if not record.is_file():
        sys.exit(f"verdict: {record} is missing")
    entries = json.loads(record.read_text())
    gates = [entry for entry in entries if "gate" in entry]
    assumptions = [name for entry in entries for name in entry.get("assumptions", [])]
    flops = sum(gate["flops"] for gate in gates)
    lines.append(f"{args.unit}: clock gates taken as enables {len(gates)}, flops behind them {flops}")
    lines.append(f"{args.unit}: assumptions {', '.join(assumptions) or 'none'}")
    lines.append(f"{'group':<14} {'depth':>5} {'status':<8} {'seconds':>7}  note")
    for task, depth, result in rows:
        seconds = "-" if result["seconds"] is None else str(result["seconds"])
        lines.append(f"{task:<14} {depth:>5} {result['status']:<8} {seconds:>7}  {result['note']}")
    if args.expect_fail:
        verdict = "CAUGHT" if ok else "NOT CAUGHT"
        lines.append(f"{args.unit}: bad case {verdict} (a trace from reset must fail group {args.expect_fail})")
    else:
        lines.append(f"{args.unit}: {'PROVED' if ok else 'NOT PROVED'}")
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    (folder / "summary.json").write_text(json.dumps({task: result for task, _, result in rows}, indent=1) + "\n")
    print(text, end="")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
