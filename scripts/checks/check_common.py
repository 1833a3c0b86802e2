# Shared pieces of the project's own checks

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW = ROOT / "build/flow"
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SRAM = "fakeregfile_128x64"

# Library date stamps of each cell group, as the platform lists them
KIT_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}


class CannotRun(Exception):
    pass


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        print(f"{'pass' if ok else 'FAIL'}  {message}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or self.passed == 0 else 0


def kit_libs(corner):
    """The kit's Liberty files of the three flavours in use and the register file, at SS or FF."""
    libs = []
    for group, stamp in KIT_GROUPS.items():
        for flavour in ("LVT", "RVT", "SLVT"):
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            path = NLDM / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}{suffix}"
            if not path.is_file():
                raise CannotRun(f"no Liberty file {path}")
            libs.append(str(path))
    libs.append(str(NLDM / f"{SRAM}.lib"))
    return libs


# Folder of each level's final layout after its post-route repair stage
REPAIR_FOLDER = {"rru_link": "eco", "rru_top": "eco"}


def stage_file(level, stage, suffix):
    """A level's database or parasitics of a flow stage; stage eco is the repaired final layout.

    CHECK_STAGE_RRU_TOP or CHECK_STAGE_RRU_LINK in the environment picks another stage for that
    level alone, for a check of two levels that have not reached the same stage."""
    stage = os.environ.get(f"CHECK_STAGE_{level.upper()}", stage)
    if stage == "eco":
        return FLOW / level / REPAIR_FOLDER[level] / "results" / f"6_final.{suffix}"
    return FLOW / level / "results" / f"{stage}.{suffix}"


def is_routed(stage):
    return stage == "eco" or re.match(r"^[56]_", stage) is not None


def has_tree(stage):
    return stage == "eco" or re.match(r"^[456]_", stage) is not None
