#!/usr/bin/env python3
# Run-time platform for IHP SG13G2

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_512x32_c2_bm_bist"

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
SRAM = KIT / "sg13g2_sram"

# The flow platform comes first for every view that it holds, as in sign-off,
# but for Liberty. Its copies of the single-port SRAMs' Liberty give A_DOUT a
# max_capacitance of "6.4e-14" in a library whose unit is 1 pF, so repair
# buffers every read output; the kit's own copies say 0.064 and differ in
# nothing else.
MACRO_FOLDERS = [PLATFORM, SRAM]
LIBERTY_FOLDERS = [SRAM, PLATFORM]


def log(text):
    print(f"techsetup: {text}", flush=True)


def cell_views():
    views = {
        "lef/sg13g2_tech.lef": PLATFORM / "lef/sg13g2_tech.lef",
        "lef/sg13g2_stdcell.lef": PLATFORM / "lef/sg13g2_stdcell.lef",
        "gds/sg13g2_stdcell.gds": PLATFORM / "gds/sg13g2_stdcell.gds",
        "cdl/sg13g2_stdcell.cdl": PLATFORM / "cdl/sg13g2_stdcell.cdl",
        "verilog/sg13g2_stdcell.v": PLATFORM / "verilog/sg13g2_stdcell.v",
        "setRC.tcl": PLATFORM / "setRC.tcl",
        "rcx_patterns.rules": PLATFORM / "IHP_rcx_patterns.rules",
        "sg13g2.lyt": PLATFORM / "sg13g2.lyt",
        "sg13g2.lyp": PLATFORM / "sg13g2.lyp",
        "sg13g2.map": PLATFORM / "sg13g2.map",
    }
    for cell_corner, _ in CORNERS.values():
        name = f"sg13g2_stdcell_{cell_corner}.lib"
        views[f"lib/{name}"] = PLATFORM / "lib" / name
    return views


def first_found(relative):
    folders = LIBERTY_FOLDERS if relative.startswith("lib/") else MACRO_FOLDERS
    for folder in folders:
        if (folder / relative).is_file():
            return folder / relative
    return None


def macro_views():
    names = set()
    for folder in MACRO_FOLDERS:
        names.update(p.stem for p in (folder / "lef").glob("RM_IHPSG13_*.lef"))
    views = {}
    for name in sorted(names):
        wanted = [f"lef/{name}.lef", f"gds/{name}.gds", f"verilog/{name}.v", f"cdl/{name}.cdl"]
        wanted += [f"lib/{name}_{sram_corner}.lib" for _, sram_corner in CORNERS.values()]
        for relative in wanted:
            source = first_found(relative)
            if source is not None:
                views[relative] = source
    for model in sorted((SRAM / "verilog").glob("RM_IHPSG13_*_core_*.v")):
        views[f"verilog/{model.name}"] = model
    return views


def is_withdrawn(relative):
    return Path(relative).name.startswith(WITHDRAWN)


def digest(views):
    total = hashlib.sha256()
    total.update(Path(__file__).read_bytes())
    total.update(tracks_text().encode())
    for relative in sorted(views):
        total.update(relative.encode() + b"\0")
        total.update(hashlib.sha256(views[relative].read_bytes()).digest())
    return total.hexdigest()


# Cut the withdrawn shape out of a text view
def drop_lef_macro(text):
    pattern = rf"^MACRO {WITHDRAWN}\b.*?^END {WITHDRAWN}\b[^\n]*\n"
    return re.sub(pattern, "", text, flags=re.S | re.M)


def drop_verilog_module(text):
    pattern = rf"^\s*module\s+{WITHDRAWN}\b.*?^\s*endmodule\b[^\n]*\n"
    return re.sub(pattern, "", text, flags=re.S | re.M)


def drop_liberty_cell(text):
    head = re.search(rf"\bcell\s*\(\s*\"?{WITHDRAWN}\"?\s*\)\s*\{{", text)
    while head:
        depth = 0
        for end in range(head.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        text = text[:head.start()] + text[end + 1:]
        head = re.search(rf"\bcell\s*\(\s*\"?{WITHDRAWN}\"?\s*\)\s*\{{", text)
    return text


def drop_gds_cell(source, target):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(source))
    cell = layout.cell(WITHDRAWN)
    if cell is not None:
        layout.prune_cell(cell.cell_index(), -1)
    layout.write(str(target))


def copy_view(relative, source, target):
    data = source.read_bytes()
    if WITHDRAWN.encode() not in data:
        shutil.copyfile(source, target)
        return False
    suffix = target.suffix
    if suffix == ".gds":
        drop_gds_cell(source, target)
        return True
    text = data.decode("utf-8", errors="surrogateescape")
    if suffix == ".lef":
        text = drop_lef_macro(text)
    elif suffix == ".lib":
        text = drop_liberty_cell(text)
    elif suffix == ".v":
        text = drop_verilog_module(text)
    else:
        raise SystemExit(f"techsetup: {relative} names {WITHDRAWN} and has no filter")
    target.write_bytes(text.encode("utf-8", errors="surrogateescape"))
    return True


# Tracks on the cells' grid
def tracks_text():
    lines = ["# Routing tracks on the cell grid", ""]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines.append(f"make_tracks {layer} -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42")
    lines.append("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
    lines.append("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")
    return "\n".join(lines) + "\n"


def build(target, views):
    scratch = target.with_name(target.name + ".new")
    if scratch.exists():
        shutil.rmtree(scratch)
    for sub in ("lef", "lib", "gds", "verilog", "cdl"):
        (scratch / sub).mkdir(parents=True)

    filtered = []
    for relative, source in sorted(views.items()):
        if is_withdrawn(relative):
            log(f"leave out {relative}")
            continue
        if copy_view(relative, source, scratch / relative):
            filtered.append(relative)
    for relative in filtered:
        log(f"filtered {relative}")

    (scratch / "make_tracks.tcl").write_text(tracks_text())

    # Check the copy before it replaces the old one
    checker = ROOT / "scripts" / "check_withdrawn.py"
    views_to_check = sorted(str(p) for p in scratch.rglob("*")
                            if p.suffix in (".lef", ".lib", ".gds", ".v", ".cdl"))
    python = os.environ.get("PYTHON_EXE", sys.executable)
    result = subprocess.run([python, str(checker), "--quiet", *views_to_check])
    if result.returncode != 0:
        raise SystemExit("techsetup: the copy still holds the withdrawn shape")

    if target.exists():
        shutil.rmtree(target)
    scratch.rename(target)
    return len(views) - sum(is_withdrawn(r) for r in views)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "platform"))
    parser.add_argument("--force", action="store_true")
    args = parser.parse_args()
    target = Path(args.out)
    stamp = target / "inputs.sha256"

    # Hash the inputs by content
    views = {**cell_views(), **macro_views()}
    missing = [str(p) for p in views.values() if not p.is_file()]
    if missing:
        raise SystemExit("techsetup: missing kit views: " + " ".join(missing))
    hash_now = digest(views)
    if not args.force and stamp.is_file() and stamp.read_text().strip() == hash_now:
        log(f"{target} is up to date ({hash_now[:12]})")
        return

    log(f"building {target} from {len(views)} kit views")
    count = build(target, views)
    stamp.write_text(hash_now + "\n")
    log(f"wrote {count} views, inputs {hash_now[:12]}")


if __name__ == "__main__":
    main()
