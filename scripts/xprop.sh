#!/usr/bin/env bash
# Source list for the four-state reset check, optionally from a patched copy of the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
patch_file=${2:-}
mkdir -p "$out"

# Copy the RTL and apply the patch, so that the checkout stays as it is
root=.
if [ -n "$patch_file" ]; then
  rm -rf "$out/copy" && mkdir -p "$out/copy"
  cp -r rtl "$out/copy/rtl"
  echo "xprop: applying $patch_file to a copy in $out/copy" >&2
  patch -s -d "$out/copy" -p1 < "$patch_file"
  root=$out/copy
fi

# List the package first, then the other sources in the bench's order
{
  echo "$root/rtl/common/rdm_pkg.sv"
  ls "$root"/rtl/common/*.sv | grep -v '/rdm_pkg.sv$'
  for part in front slice top; do
    ls "$root"/rtl/$part/*.sv | sort
  done
  ls tb/models/*.sv | sort
  echo tb/xprop/rdm_xprop_tb.sv
} > "$out/files.f"
echo "xprop: $(wc -l < "$out/files.f") sources listed in $out/files.f" >&2
