#!/usr/bin/env bash
# Source list for the four-state reset check, optionally from a patched copy of the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the RTL from another tree with -r, such as the ECO revision's patched copy
source_root=.
while getopts r: option; do
  case $option in
    r) source_root=$OPTARG ;;
    *) echo "usage: $0 [-r SOURCE_ROOT] OUT [PATCH]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
out=$1
patch_file=${2:-}
mkdir -p "$out"
if [ ! -d "$source_root/rtl" ]; then
  echo "xprop: no RTL in $source_root/rtl" >&2
  exit 1
fi

# Copy the RTL and apply the patch, so that the checkout stays as it is
root=$source_root
if [ -n "$patch_file" ]; then
  rm -rf "$out/copy" && mkdir -p "$out/copy"
  cp -r "$source_root/rtl" "$out/copy/rtl"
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
echo "xprop: $(wc -l < "$out/files.f") sources from $root/rtl listed in $out/files.f" >&2
