#!/bin/bash
# Which windows does a sign-off DRC draw pick?
#
# usage: flow/drc_probe.sh SEED RESULT [KEEP]
#
# Starts `signoff run CONFIG --only drc --seed SEED` in its own folder
# (PROBES/pSEED, or KEEP), waits until the draw has written
# its window files and the deck has finished on the first of them, stops
# the run, and appends "SEED COUNT column,row ..." to RESULT, placed by
# flow/drc_windows.py. The stopped run judges nothing: it only shows the
# draw. The folder is removed afterwards (each is about 1 GB) unless KEEP
# is given, in which case its window files stay for flow/drc_windows.py.
# A run that ends or times out before writing them gives COUNT 0.
#
# CONFIG, WINDOWS and PROBES default to signoff/rss.toml, 114 and
# build/drcprobe. For rss64 set CONFIG=signoff/rss64.toml and WINDOWS=135.
set -u
config=${CONFIG:-signoff/rss.toml}
windows=${WINDOWS:-114}   # the windows a draw checks on this die
seed=$1 result=$2 out=${3:-${PROBES:-build/drcprobe}/p$1}
rm -rf "$out"
setsid signoff run "$config" --only drc --seed "$seed" --out "$out" -j 1 > "$out.log" 2>&1 &
pid=$!
for _ in $(seq 1 600); do
  sleep 5
  files=$(ls "$out"/drc/window*.gds 2>/dev/null | wc -l)
  reports=$(ls "$out"/drc/*.lyrdb 2>/dev/null | wc -l)
  if [ "$files" -ge $windows ] && [ "$reports" -ge 1 ]; then break; fi
  kill -0 $pid 2>/dev/null || break
done
kill -- -$pid 2>/dev/null; sleep 2; kill -9 -- -$pid 2>/dev/null; wait $pid 2>/dev/null
line=$(${PYTHON_EXE:-python3} - "$out" <<'PY'
import glob, os, sys
sys.path.insert(0, "flow")
from drc_windows import window_of
files = sorted(glob.glob(os.path.join(sys.argv[1], "drc", "window*.gds")))
windows = sorted({window_of(path)[:2] for path in files})
print(len(files), " ".join(f"{c},{r}" for c, r in windows))
PY
)
[ -e "$result" ] || echo "# written by flow/drc_probe.sh: SEED COUNT column,row ... for each probed draw" > "$result"
echo "$seed $line" >> "$result"
if [ $# -lt 3 ]; then rm -rf "$out" "$out.log"; else rm -f "$out"/drc/*.lyrdb "$out"/drc/*.log; fi
