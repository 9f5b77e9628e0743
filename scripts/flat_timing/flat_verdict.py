#!/usr/bin/env python3
# ============================================================================
# flat_verdict.py          table and verdict of the flat timing sessions
# ============================================================================

import argparse
import pathlib
import sys


class CannotRun(Exception):
    pass


def read_session(out, name):
    mode, corner = name.split("/")
    folder = out / f"{mode}_{corner}"
    status_path = folder / "status"
    status = status_path.read_text().strip() if status_path.exists() else "none"
    summary = folder / "summary.tsv"
    if not summary.exists():
        raise CannotRun(f"{name} wrote no summary (exit {status}), see {folder}/session.log")

    session = {"name": name, "design": None, "parasitics": None, "slack": {}, "scan_en": {}, "arrival": {},
               "clocking": {}, "seconds": None, "ended": False, "cannot": None}
    for number, line in enumerate(summary.read_text().splitlines(), 1):
        fields = line.split("\t")
        tag = fields[0]
        try:
            if tag in ("session", "input"):
                pass
            elif tag == "design":
                session["design"] = (fields[1], fields[2], fields[3:])
            elif tag == "parasitics":
                session["parasitics"] = (int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5:])
            elif tag == "slack":
                session["slack"][fields[1]] = (float(fields[2]), int(fields[3]), float(fields[4]), fields[5], fields[6])
            elif tag == "scan_en":
                session["scan_en"][fields[1]] = (float(fields[2]), int(fields[3]), fields[4])
            elif tag == "arrival":
                clock, scope, kind = fields[1:4]
                figures = (int(fields[4]), float(fields[5]), float(fields[6]), float(fields[7]))
                session["arrival"].setdefault(clock, {})[(scope, kind)] = figures
            elif tag == "clocking":
                session["clocking"][fields[1]] = (int(fields[2]), int(fields[3]), fields[4:])
            elif tag == "seconds":
                session["seconds"] = int(fields[1])
            elif tag == "end":
                session["ended"] = True
            elif tag == "cannot":
                session["cannot"] = fields[1]
            else:
                raise ValueError(tag)
        except (ValueError, IndexError):
            raise CannotRun(f"{name}: unparsed line {number} of {summary}: {line}")

    if session["cannot"] is not None:
        raise CannotRun(f"{name}: {session['cannot']}")
    if status == "124":
        raise CannotRun(f"{name} timed out, see {folder}/session.log")
    if not session["ended"]:
        raise CannotRun(f"{name} ended early (exit {status}), see {folder}/session.log")
    if status != "0":
        raise CannotRun(f"{name} exited {status}, see {folder}/session.log")

    session["ports"] = {}
    ports = folder / "ports.tsv"
    if not ports.exists():
        raise CannotRun(f"{name} wrote no port register list")
    for number, line in enumerate(ports.read_text().splitlines(), 1):
        try:
            clock, arrival, pin = line.split("\t")
            session["ports"].setdefault(clock, []).append((float(arrival), pin))
        except ValueError:
            raise CannotRun(f"{name}: unparsed line {number} of {ports}: {line}")
    return session


def mode_of(session):
    return session["name"].split("/")[0]


def judge(session, args, problems):
    name = session["name"]
    top, partition, instances = session["design"]

    drivers, bare, unannotated, partial, examples = session["parasitics"]
    if bare > args.bare_share * drivers:
        raise CannotRun(f"{name}: {bare} of {drivers} drivers with loads have no parasitics, "
                        f"so a parasitics file was not read")
    if bare:
        drivers_have = "driver with a load has" if bare == 1 else "drivers with loads have"
        problems.append(f"  [parasitics] {name}: {bare} {drivers_have} no or partial parasitics "
                        f"({', '.join(examples)})")

    for check in ("setup", "hold"):
        if check not in session["slack"]:
            raise CannotRun(f"{name} gave no {check} slack")
        worst, failing, total, endpoint, startpoint = session["slack"][check]
        if worst < 0:
            problems.append(f"  [{check}] {name}: {worst:.2f} ps from {startpoint} to {endpoint}, "
                            f"{failing} endpoints, total {total:.1f} ps")

    if mode_of(session) == "shift":
        for check in ("setup", "hold"):
            if check not in session["scan_en"]:
                raise CannotRun(f"{name} gave no {check} slack from scan_en")
            worst, endpoints, endpoint = session["scan_en"][check]
            if worst < 0:
                problems.append(f"  [scan_en] {name}: {check} {worst:.2f} ps at {endpoint}, "
                                f"{endpoints} endpoints timed")

    for clock, (unclocked, falling, examples) in session["clocking"].items():
        if unclocked:
            problems.append(f"  [clock] {name} {clock}: {unclocked} clock pins have no arrival "
                            f"({', '.join(examples)})")
        if falling:
            problems.append(f"  [clock] {name} {clock}: {falling} falling-edge registers are not measured")

    for clock, groups in session["arrival"].items():
        if ("all", "registers") not in groups:
            continue
        mean = groups[("all", "registers")][2]
        ports = session["ports"].get(clock, [])
        over = [(arrival, pin) for arrival, pin in ports if abs(arrival - mean) > args.skew_limit]
        if over:
            arrival, pin = max(over, key=lambda entry: abs(entry[0] - mean))
            problems.append(f"  [skew] {name} {clock}: {len(over)} of {len(ports)} port registers more than "
                            f"{args.skew_limit:g} ps from the mean {mean:.1f}, worst {pin} at {arrival:.1f}")

        levels = [instance for instance in instances if (instance, "registers") in groups]
        if levels and ("ports", "registers") not in groups:
            raise CannotRun(f"{name}: {clock} reaches {partition} registers but no port register")
        for instance in levels:
            difference = groups[(instance, "registers")][2] - groups[("ports", "registers")][2]
            if abs(difference) > args.level_limit:
                problems.append(f"  [level] {name} {clock} {instance}: register mean "
                                f"{groups[(instance, 'registers')][2]:.1f} is {difference:+.1f} ps from the "
                                f"port registers' {groups[('ports', 'registers')][2]:.1f}")


def print_tables(sessions, args):
    top, partition, instances = sessions[0]["design"]
    copies = f" with {len(instances)} copies of {partition}" if instances else ""
    print(f"Flat timing of {top}{copies}")
    print()

    print("Slack in ps, with the endpoints that fail and the time each session took.")
    print()
    print(f"  {'Session':<10}{'Setup':>10}{'Failing':>9}{'Hold':>10}{'Failing':>9}{'Bare nets':>11}{'Seconds':>9}")
    for session in sessions:
        setup = session["slack"]["setup"]
        hold = session["slack"]["hold"]
        bare = session["parasitics"][1]
        print(f"  {session['name']:<10}{setup[0]:>10.2f}{setup[1]:>9}{hold[0]:>10.2f}{hold[1]:>9}"
              f"{bare:>11}{session['seconds']:>9}")
    print()

    shift = [session for session in sessions if mode_of(session) == "shift"]
    if shift:
        print("Worst slack in ps from scan_en, with the endpoints timed, in the shift sessions.")
        print()
        print(f"  {'Session':<10}{'Setup':>10}{'Endpoints':>11}{'Hold':>10}{'Endpoints':>11}")
        for session in shift:
            figures = ""
            for check in ("setup", "hold"):
                if check in session["scan_en"]:
                    worst, endpoints, endpoint = session["scan_en"][check]
                    figures += f"{worst:>10.2f}{endpoints:>11}"
                else:
                    figures += f"{'none':>10}{'':>11}"
            print(f"  {session['name']:<10}{figures}")
        print()

    print(f"Clock arrival in ps, midway between early and late. Port registers are held within "
          f"{args.skew_limit:g} ps of the mean of all registers, and each partition's register mean within "
          f"{args.level_limit:g} ps of the port registers' mean.")
    print()
    print(f"  {'Session':<10}{'Clock':<7}{'Group':<20}{'Pins':>7}{'Min':>9}{'Mean':>9}{'Max':>9}"
          f"{'Skew':>9}{'Level':>9}")
    for session in sessions:
        for clock, groups in session["arrival"].items():
            mean = groups.get(("all", "registers"), (0, 0.0, 0.0, 0.0))[2]
            port_mean = groups.get(("ports", "registers"), (0, 0.0, None, 0.0))[2]
            order = [("all", "registers"), ("ports", "registers"), (top, "registers"), (top, "srams")]
            for instance in instances:
                order += [(instance, "registers"), (instance, "srams")]
            for scope, kind in order:
                if (scope, kind) not in groups:
                    continue
                count, low, average, high = groups[(scope, kind)]
                label = {"all": "all registers", "ports": "port registers"}.get(scope, f"{scope} {kind}")
                skew = level = ""
                if scope == "ports":
                    skew = f"{max(high - mean, mean - low):.1f}"
                elif scope in instances and kind == "registers" and port_mean is not None:
                    level = f"{average - port_mean:+.1f}"
                print(f"  {session['name']:<10}{clock:<7}{label:<20}{count:>7}{low:>9.1f}{average:>9.1f}"
                      f"{high:>9.1f}{skew:>9}{level:>9}")
    print()


def main():
    parser = argparse.ArgumentParser(description="table and verdict of the flat timing sessions")
    parser.add_argument("--out", required=True, help="folder that holds a MODE_CORNER folder per session")
    parser.add_argument("--session", action="append", required=True, help="MODE/CORNER")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    parser.add_argument("--level-limit", type=float, required=True, help="ps")
    parser.add_argument("--bare-share", type=float, required=True,
                        help="share of drivers without parasitics above which the run cannot be judged")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    sessions = []
    reasons = []
    for name in args.session:
        try:
            sessions.append(read_session(out, name))
        except CannotRun as reason:
            reasons.append(str(reason))

    problems = []
    for session in sessions:
        try:
            judge(session, args, problems)
        except CannotRun as reason:
            reasons.append(str(reason))

    if sessions:
        print_tables(sessions, args)
    for text in problems:
        print(text)
    if reasons:
        for text in reasons[1:]:
            print(f"  [cannot] {text}")
        print(f"flat_timing: FAIL, cannot run: {reasons[0]}")
        return 2
    if problems:
        print(f"flat_timing: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
