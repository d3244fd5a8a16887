#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

import yaml

# Our stages in flow order, with the ORFS stages whose variables they read.
STAGES = [
    ("synth", {"synth", "All stages"}),
    ("floorplan", {"floorplan"}),
    ("place-gp", {"place"}),
    ("place", set()),
    ("cts", {"cts"}),
    ("route", {"grt", "route"}),
    ("eco", set()),
    ("hold", set()),
    ("trim", set()),
    ("final", {"final"}),
]
STAGE_NAMES = [name for name, _ in STAGES]

# ORFS gives global and detailed placement one stage name. These variables
# are read by detailed placement and the repair before it only.
DETAIL_PLACE = re.compile(r"DETAIL_PLACE|DPO|RESIZE|EARLY_SIZING")

# Bookkeeping variables that name no input.
IGNORED = {"ISSUE_VARIABLES", "UNSET_VARIABLES_NAMES", "COMMAND_LINE_ARGS",
           "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V",
           "RESULTS_ODB", "TIME_CMD", "KLAYOUT_VERSION"}


def flow_variables(orfs_make, objects_dir):
    subprocess.run(shlex.split(orfs_make) + ["vars"], check=True,
                   stdout=subprocess.DEVNULL)
    values = {}
    with open(os.path.join(objects_dir, "vars.sh")) as vars_file:
        for line in vars_file:
            match = re.match(r'export (\w+)="(.*)"$', line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2)
    return values


def first_stage(name, known, own_stage):
    """The earliest of our stages that reads a variable.

    A variable that ORFS does not know, or that it gives to every stage,
    counts from synthesis on. Later stages see it through the chained hash.
    """
    if name in own_stage:
        return own_stage[name]
    if DETAIL_PLACE.search(name):
        return "place"
    orfs_stages = known.get(name, {}).get("stages") if name in known else None
    if not orfs_stages:
        return "synth"
    for stage, reads in STAGES:
        if reads & set(orfs_stages):
            return stage
    return None


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


# make compares file dates, and a fresh checkout makes every source newer than
# the build folder, so ORFS alone would redo the whole flow. A stage here is
# keyed instead by the flow variables that ORFS hands to it, the content of
# every file that they name, the tool versions and the key of the stage
# before it, and the ORFS do-* targets, which skip make's date checks, run
# only when that key differs from the stamp of the last good run.
def stage_hash(stage, values, known, own_stage, upstream, targets, args):
    project = args.project.rstrip("/")
    digest = hashlib.sha256()
    digest.update(f"stage {stage} targets {' '.join(targets)}\n".encode())
    digest.update(f"upstream {upstream}\n".encode())
    digest.update(args.tools.encode())
    # Files in the build folder are outputs of earlier stages, which the
    # upstream key already covers, and their mere appearance must not count.
    work = os.path.realpath(args.work) + os.sep
    for name in sorted(values):
        if name in IGNORED or first_stage(name, known, own_stage) != stage:
            continue
        value = values[name]
        digest.update(f"{name}={value.replace(project, '.')}\n".encode())
        for token in value.split():
            path = token.replace("${FLOW_HOME}", args.flow_home)
            if os.path.isfile(path) and not os.path.realpath(path).startswith(work):
                digest.update(f"  {file_digest(path)}\n".encode())
    # The flow's variable dump leaves out the settings of makefiles given with -f, so the
    # scripts of those stages are named here.
    for path in args.inputs:
        digest.update(f"input {path} {file_digest(os.path.join(project, path))}\n".encode())
    return digest.hexdigest()


def own_variables(settings_files):
    own_stage = {}
    for entry in settings_files:
        stage, path = entry.split("=", 1)
        with open(path) as settings:
            for line in settings:
                match = re.match(r"\s*export\s+(\w+)\s*[:?+]?=", line)
                if match:
                    own_stage[match.group(1)] = stage
    return own_stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=STAGE_NAMES)
    parser.add_argument("targets", nargs="+", help="ORFS do-* targets")
    parser.add_argument("--make", required=True, help="ORFS make command")
    parser.add_argument("--work", required=True, help="ORFS WORK_HOME")
    parser.add_argument("--objects", required=True, help="ORFS OBJECTS_DIR")
    parser.add_argument("--result", required=True, help="file the stage leaves")
    parser.add_argument("--project", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--tools", default="")
    parser.add_argument("--inputs", action="append", default=[],
                        help="a file of the project that the stage reads")
    parser.add_argument("--settings", action="append", default=[],
                        help="STAGE=FILE: variables set there count from STAGE")
    args = parser.parse_args()

    stamps = os.path.join(args.work, "stamps")
    os.makedirs(stamps, exist_ok=True)
    index = STAGE_NAMES.index(args.stage)
    upstream = ""
    if index > 0:
        upstream_stamp = os.path.join(stamps, STAGE_NAMES[index - 1] + ".hash")
        if not os.path.isfile(upstream_stamp):
            sys.exit(f"stage {args.stage}: {STAGE_NAMES[index - 1]} has not run")
        upstream = open(upstream_stamp).read().strip()

    with open(os.path.join(args.flow_home, "scripts", "variables.yaml")) as yaml_file:
        known = yaml.safe_load(yaml_file)
    values = flow_variables(args.make, args.objects)
    own_stage = own_variables(args.settings)
    digest = stage_hash(args.stage, values, known, own_stage, upstream,
                        args.targets, args)

    stamp = os.path.join(stamps, args.stage + ".hash")
    if (os.path.isfile(stamp) and open(stamp).read().strip() == digest
            and os.path.isfile(args.result)):
        print(f"stage {args.stage}: inputs unchanged, reusing {args.result}")
        return

    if os.path.isfile(stamp):
        os.remove(stamp)
    start = time.time()
    subprocess.run(shlex.split(args.make) + args.targets, check=True)
    elapsed = time.time() - start
    with open(stamp, "w") as stamp_file:
        stamp_file.write(digest + "\n")
    with open(os.path.join(stamps, args.stage + ".seconds"), "w") as time_file:
        time_file.write(f"{elapsed:.0f}\n")
    print(f"stage {args.stage}: done in {elapsed / 60:.1f} min")


if __name__ == "__main__":
    try:
        main()
    except subprocess.CalledProcessError as error:
        sys.exit(error.returncode)
