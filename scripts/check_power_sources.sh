#!/usr/bin/env bash
# the [power] sources in signoff/yaqui_dds.toml must be the feed points of the built grid
# usage: scripts/check_power_sources.sh [DB] [TOML]
set -uo pipefail
cd "$(dirname "$0")/.."
database=${1:-build/flow/results/floorplan.odb}
toml=${2:-signoff/yaqui_dds.toml}
out=build/power_sources
mkdir -p "$out"

[ -f "$database" ] || { echo "SOURCES FAIL: no database $database"; exit 1; }
[ -f "$toml" ] || { echo "SOURCES FAIL: no configuration $toml"; exit 1; }
rm -f "$out/built.txt"
SOURCES_DB=$database SOURCES_OUT=$out/built.txt openroad -exit -no_init -no_splash scripts/power_sources.tcl >"$out/run.log" 2>&1 ||
  { tail -n 5 "$out/run.log"; echo "SOURCES FAIL: openroad stopped, see $out/run.log"; exit 1; }
sed -n '/^# begin power sources/,/^# end power sources/p' "$toml" >"$out/configured.txt"
[ -s "$out/built.txt" ] || { echo "SOURCES FAIL: the script wrote no sources"; exit 1; }
[ -s "$out/configured.txt" ] || { echo "SOURCES FAIL: $toml has no power sources block"; exit 1; }
if ! diff -u "$out/configured.txt" "$out/built.txt" >"$out/diff.txt"; then
  head -n 20 "$out/diff.txt"
  echo "SOURCES FAIL: $toml differs from the grid of $database"
  exit 1
fi
echo "SOURCES PASS: $(grep -c '\["M' "$out/built.txt") feed points on VDD and VSS"
