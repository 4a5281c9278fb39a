# A clock gate held open (ENA or SE at 1) passes no rising edge in OpenSTA: the falling-only arc's condition
# then disables the unconditional arc. The clk_dfi gate of the divider has its enable tied high, so the flow
# reads run-time copies of the sequential views with that condition dropped.
import pathlib
import re
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
wrong = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

for lib in sorted(source.glob("asap7sc7p5t_SEQ_*_nldm_*.lib")):
    copy = target / lib.name
    if copy.exists() and copy.stat().st_mtime >= lib.stat().st_mtime:
        continue
    text, count = wrong.subn(r"\1", lib.read_text())
    if not count:
        sys.exit(f"{lib}: the clock gate arc to mend was not found")
    copy.write_text(text)
