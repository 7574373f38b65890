# Make compares dates, and a new checkout dates every source anew. Before each flow call the results
# of every stage whose inputs have the recorded content are dated after those inputs, in stage order,
# up to the first stage that differs; make rebuilds from there. Hashes are recorded after a call
# that succeeded, with the inputs as they were when the call started.
#
# A stage is kept only with every output that the flow's target of that stage makes, so that the
# caller may skip the flow for a kept stage. Note that the flow's finish target merges the GDS again
# on every call, because its merge rule depends on a phony target, whatever the dates.

import argparse
import glob
import hashlib
import json
import os
import sys
import time

STAGES = [
    ("synth", ["rtl/*.sv", "flow/config.mk", "flow/flow.mk", "flow/sdc/smr.sdc",
               "flow/scripts/synth_keep.tcl"]),
    ("floorplan", ["flow/scripts/scan_swap.tcl", "flow/scripts/io.tcl", "flow/scripts/floorplan.tcl",
                   "flow/scripts/pdn.tcl"]),
    ("place", ["flow/scripts/pins.tcl", "flow/scripts/scan_stitch.tcl", "flow/scripts/detail_place.tcl"]),
    ("cts", ["flow/scripts/clock_tree_pre.tcl", "flow/scripts/clock_tree_post.tcl",
             "flow/scripts/clock_arrivals.tcl"]),
    ("route", []),
    ("eco", ["flow/scripts/eco.tcl", "flow/eco.mk"]),
    ("finish", ["flow/scripts/final_report_pre.tcl"]),
]

# result files by stage, from the flow's own naming
PREFIXES = {"synth": ("1_", "clock_period.txt", "mem.json"), "floorplan": ("2_",), "place": ("3_",),
            "cts": ("4_",), "route": ("5_1_", "5_2_", "5_3_", "5_route", "route.guide"), "eco": ("5_4_",),
            "finish": ("6_",)}

# outputs of each stage that later stages, sign-off and the hand-off read
OUTPUTS = {"synth": ("1_2_yosys.v", "1_synth.odb", "1_synth.sdc"),
           "floorplan": ("2_floorplan.odb", "2_floorplan.sdc"), "place": ("3_place.odb", "3_place.sdc"),
           "cts": ("4_cts.odb", "4_cts.sdc"),
           "route": ("5_route.odb", "5_route.sdc"), "eco": ("5_4_eco.odb",),
           "finish": ("6_final.odb", "6_final.def", "6_final.v", "6_final.sdc", "6_final.spef", "6_final.gds",
                      "6_report.log")}


def stage_hashes():
    hashes = {}
    digest = hashlib.sha256()
    for stage, patterns in STAGES:
        for pattern in patterns:
            names = sorted(glob.glob(pattern))
            if not names and "*" not in pattern:
                sys.exit(f"stage_stamps: {pattern} is missing")
            for name in names:
                digest.update(name.encode())
                with open(name, "rb") as source:
                    digest.update(source.read())
        hashes[stage] = digest.hexdigest()
        digest = hashlib.sha256(hashes[stage].encode())
    return hashes


def stage_files(results, logs, stage):
    files = [os.path.join(results, name) for name in os.listdir(results)
             if name.startswith(PREFIXES[stage])]
    if stage == "finish":
        files += glob.glob(os.path.join(logs, "6_*"))
    return sorted(files, key=os.path.getmtime)


def missing_outputs(results, logs, stage):
    missing = []
    for name in OUTPUTS[stage]:
        path = os.path.join(logs if name.endswith(".log") else results, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
    return missing


def kept_stages(stamps):
    listing = os.path.join(stamps, "kept")
    if not os.path.exists(listing):
        return []
    with open(listing) as kept:
        return kept.read().split()


def restore(args, hashes):
    kept = []
    with open(os.path.join(args.stamps, "kept"), "w") as listing:
        listing.write("")
    if not os.path.isdir(args.results):
        return
    moment = time.time()
    for path in sorted(glob.glob(os.path.join(args.work, "objects", "**"), recursive=True)):
        os.utime(path, (moment, moment))
    for stage, _ in STAGES:
        stamp = os.path.join(args.stamps, stage)
        if not os.path.exists(stamp) or open(stamp).read().strip() != hashes[stage]:
            print(f"stage_stamps: {stage} and later are rebuilt")
            return
        missing = missing_outputs(args.results, args.logs, stage)
        if missing:
            print(f"stage_stamps: {stage} lacks {' '.join(missing)}, rebuilt")
            return
        files = stage_files(args.results, args.logs, stage)
        for path in files:
            moment += 0.001
            os.utime(path, (moment, moment))
        print(f"stage_stamps: {stage} kept ({len(files)} files)")
        kept.append(stage)
        with open(os.path.join(args.stamps, "kept"), "w") as listing:
            listing.write("".join(name + "\n" for name in kept))


def record(args, hashes):
    kept = kept_stages(args.stamps)
    os.makedirs(args.stamps, exist_ok=True)
    for index, (stage, _) in enumerate(STAGES):
        with open(os.path.join(args.stamps, stage), "w") as stamp:
            stamp.write(hashes[stage] + "\n")
        if stage != args.stage:
            continue

        # The later stages were built from this stage's earlier results, so a stage that was built
        # again drops their stamps, even where their own inputs are unchanged.
        if stage not in kept:
            for later, _ in STAGES[index + 1:]:
                stale = os.path.join(args.stamps, later)
                if os.path.exists(stale):
                    os.remove(stale)
                    print(f"stage_stamps: {later} is no longer kept")
        return
    sys.exit(f"stage_stamps: unknown stage {args.stage}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["restore", "record"])
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--work", default="build/flow")
    args = parser.parse_args()
    args.results = os.path.join(args.work, "results/asap7/smr/base")
    args.logs = os.path.join(args.work, "logs/asap7/smr/base")
    args.stamps = os.path.join(args.work, "stamps")
    # A stage records the hashes of the inputs it started from, not of inputs edited while it ran.
    started = os.path.join(args.stamps, "started")
    if args.action == "restore":
        hashes = stage_hashes()
        os.makedirs(args.stamps, exist_ok=True)
        with open(started, "w") as pending:
            json.dump(hashes, pending)
        restore(args, hashes)
    else:
        if not os.path.exists(started):
            sys.exit("stage_stamps: no hashes from the start of the stage")
        with open(started) as pending:
            hashes = json.load(pending)
        record(args, hashes)


if __name__ == "__main__":
    main()
