"""Timing sessions on the routed totana_psx layout, for the project's own checks.

Each session runs OpenROAD on the final DEF and SPEF with one corner's libraries and one mode's
constraints, and hands back the lines that its Tcl body prints after an '@' tab.
"""

import os
import pathlib
import subprocess
import tempfile

PLATFORM = pathlib.Path(os.environ["ASAP7_PLATFORM"])
MACROS = ("fakeram7_128x64", "fakeram_256x64", "fakeregfile_64x64")
GROUPS = ("AO_{vt}_{stem}_nldm_211120.lib.gz", "INVBUF_{vt}_{stem}_nldm_220122.lib.gz",
          "OA_{vt}_{stem}_nldm_211120.lib.gz", "SIMPLE_{vt}_{stem}_nldm_211120.lib.gz")
# The sequential views are scripts/gate_liberty's copies, which time registers behind clock gates
# with the test enable held high.
GATE_LIB_DIR = pathlib.Path(os.environ.get("GATE_LIB_DIR", "build/lib"))
CORNERS = {"slow": "SS", "fast": "FF"}
# CONSTRAINTS_DIR=constraints/standard times the layout at the standard grade.
CONSTRAINTS_DIR = pathlib.Path(os.environ.get("CONSTRAINTS_DIR", "constraints"))
MODES = {mode: CONSTRAINTS_DIR / f"{mode}.sdc" for mode in ("func", "shift")}


class SessionError(Exception):
    pass


def libraries(corner):
    stem = CORNERS[corner]
    cells = []
    for vt in ("RVT", "LVT", "SLVT"):
        cells += [PLATFORM / "lib/NLDM" / ("asap7sc7p5t_" + group.format(vt=vt, stem=stem)) for group in GROUPS]
        sequential = GATE_LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_{stem}_nldm_220123.lib"
        if not sequential.is_file():
            raise SessionError(f"{sequential} is missing (scripts/gate_liberty writes it)")
        cells.append(sequential)
    # The SRAMs have typical views only, which serve every corner.
    return cells + [PLATFORM / f"lib/NLDM/{macro}.lib" for macro in MACROS]


def header(design_dir, corner, mode):
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs += [PLATFORM / f"lef/{macro}.lef" for macro in MACROS]
    lines = [f"read_lef {path}" for path in lefs]
    lines += [f"read_liberty {path}" for path in libraries(corner)]
    lines += [f"read_def {design_dir}/final.def",
              f"read_spef {design_dir}/final.spef",
              "set ::clock_tree_built 1",
              f"read_sdc {MODES[mode]}"]
    return "\n".join(lines) + "\n"


def start(design_dir, corner, mode, body):
    """Starts a session and returns (process, script path); finish() collects it."""
    for name in ("final.def", "final.spef"):
        if not (pathlib.Path(design_dir) / name).is_file():
            raise SessionError(f"{design_dir}/{name} is missing")
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    script.write(header(design_dir, corner, mode) + body)
    script.close()
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return process, script.name


def finish(session, label):
    process, script = session
    output, _ = process.communicate()
    os.unlink(script)
    rows = [line.split("\t")[1:] for line in output.splitlines() if line.startswith("@\t")]
    if process.returncode != 0 or not any(row and row[0] == "done" for row in rows):
        tail = "\n".join(output.splitlines()[-15:])
        raise SessionError(f"the {label} session failed (exit {process.returncode}):\n{tail}")
    return [row for row in rows if row[0] != "done"]


def run_all(design_dir, body, sessions):
    """Runs one session for each (corner, mode) at once and returns {(corner, mode): rows}."""
    started = {key: start(design_dir, *key, body) for key in sessions}
    return {key: finish(session, "/".join(key)) for key, session in started.items()}
