import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# The tap's step stage against floor(e r mu / 2^16) for every mu, at the corners of e and r,
# every product residue modulo 32 and random pairs. The bench at the top's ports sees only
# rounded taps, so an error below 2^16 in d shows there only where it crosses a step.
def test_lms_tap_step(tmp_path):
    verilator = shutil.which("verilator")
    assert verilator, "Verilator is not on the path"
    build = subprocess.run(
        [verilator, "--binary", "-j", "4", "--timescale", "1ns/1ps",
         "--top-module", "txffe_lms_tap_tb", "-Mdir", str(tmp_path / "obj"),
         "rtl/txffe_lms_tap.sv", "tb/txffe_lms_tap_tb.sv"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]

    run = subprocess.run([str(tmp_path / "obj" / "Vtxffe_lms_tap_tb")], cwd=ROOT,
                         capture_output=True, text=True, timeout=300)
    lines = run.stdout.splitlines()
    assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-3000:]
    assert "TAP PASS" in lines, "\n".join(lines[-25:])
    assert not any(line.startswith("TAP FAIL") for line in lines), "\n".join(lines[-25:])
