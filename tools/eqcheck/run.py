#!/usr/bin/env python3
# ============================================================================
# run.py  Proves the flow's last netlist equal to the RTL
# ============================================================================
"""eqcheck of a placed netlist against the RTL of one level.

The reference comes from gatesyn ref without the scan outputs, the netlist
copy loses them too, and scan_en is held at 0, so the scan chains that the
layout stitched are left out of the claim. Several clocks need
control_rule off, so glitches and crossings are not judged here. Exit 0
only on a proof; every other end of eqcheck, and any missing input, fails.
"""

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def kit_liberty(platform):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")))
    if len(files) != 15:
        sys.exit(f"run.py: found {len(files)} of the 15 kit Liberty files in {lib_dir}")
    return files


def unzipped(files, folder):
    """eqcheck reads plain Liberty, so .gz files get a plain copy."""
    plain = []
    for path in files:
        if path.endswith(".gz"):
            target = os.path.join(folder, os.path.basename(path)[:-3])
            if not os.path.exists(target):
                with open(target, "wb") as out:
                    subprocess.run(["gzip", "-dc", path], stdout=out, check=True)
            plain.append(target)
        else:
            plain.append(path)
    return plain


def drop_ports(text, ports):
    """The netlist copy keeps the nets of the removed outputs as wires."""
    for port in ports:
        text, found = re.subn(rf"^(\s*)output\s+{re.escape(port)}\s*;", rf"\1wire {port};", text, flags=re.M)
        if not found:
            sys.exit(f"run.py: the netlist has no output {port}")
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, flags=re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-output", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--include", action="append", default=[], help="include folder of the RTL")
    parser.add_argument("--stamp", help="sha256sum list of the sources that synthesis read")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        sys.exit("run.py: PLATFORM_DIR is not set")
    for path in [args.netlist, args.stages] + args.sources:
        if not os.path.exists(path):
            sys.exit(f"run.py: {path} is missing")

    # The reference must come from the RTL that was synthesized.
    if args.stamp:
        with open(args.stamp) as handle:
            synthesized = dict(reversed(line.split(None, 1)) for line in handle if line.strip())
        synthesized = {name.strip(): digest for name, digest in synthesized.items()}
        for path in args.sources:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            if synthesized.get(path) != digest:
                sys.exit(f"run.py: {path} changed after synthesis; build the netlist again")

    # eqcheck refuses a path through a symbolic link.
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(inputs)
    liberty = kit_liberty(platform)

    reference = [os.environ.get("SYNTH", "gatesyn"), "ref", "--top", args.top,
                 "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    for path in liberty:
        reference += ["--lib", path]
    for port in args.scan_output:
        reference += ["--remove-port", port]
    for folder in args.include:
        reference += ["-I", folder]
    if subprocess.run(reference + args.sources).returncode != 0:
        sys.exit("run.py: the reference could not be written from the RTL")

    with open(args.netlist) as source:
        netlist = drop_ports(source.read(), args.scan_output)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # An x in the reference (a read past an end, an undriven net) may take
    # any value in the netlist; the findings say whether there is one.
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    plain = unzipped(liberty, inputs)
    fields = {
        "TOP": args.top,
        "LIBERTY": ", ".join(f"'in/{os.path.basename(path)}'" if path.startswith(inputs) else f"'{path}'"
                             for path in plain),
        "GOLDEN_X": golden_x,
        "CLOCKS": ", ".join(args.clock),
        "CONSTANTS": ", ".join(f"{port}: {value}" for port, value in (hold.split("=") for hold in args.hold)),
        "BUDGET": str(args.budget),
        "THREADS": str(args.threads),
    }
    with open(os.path.join(HERE, "job.yaml.in")) as template:
        job = template.read()
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    with open(os.path.join(out, "job.yaml"), "w") as target:
        target.write(job)

    print(f"run.py: golden_x {golden_x}, clocks {fields['CLOCKS']}, held {fields['CONSTANTS']}")
    result = subprocess.run([os.environ.get("EQUIV", "eqcheck"), "--config", "job.yaml"], cwd=out)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "could not run"}.get(result.returncode, "unknown end")
    print(f"run.py: eqcheck exit {result.returncode}: {verdict}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
