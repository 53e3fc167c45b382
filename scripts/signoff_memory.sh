#!/bin/bash
# Memory and swap for the top's sign-off run
#
#   signoff_memory.sh NEED_GIB SWAP_FILE ADD RESERVE_GIB
#
# Passes when memory and swap together come to NEED_GIB. Otherwise, with ADD
# set to 1, it adds a swap file of the missing size at SWAP_FILE, leaving
# RESERVE_GIB free on its file system for the build, and judges again. It
# fails, and changes nothing, where it may not add swap (ADD not 1), can't
# (not root, no room, SWAP_FILE already there) or where the added swap is not
# in use afterwards.

set -euo pipefail

if [ $# -ne 4 ]; then
  echo "signoff-memory: FAIL usage: signoff_memory.sh NEED_GIB SWAP_FILE ADD RESERVE_GIB"
  exit 2
fi
need=$1 file=$2 add=$3 reserve=$4

fail() { echo "signoff-memory: FAIL $*"; exit 1; }

# Memory and swap in KiB, from the kernel
total_kib() {
  awk '/^(MemTotal|SwapTotal):/ { kib += $2; seen++ }
       END { if (seen != 2) exit 1; print kib }' /proc/meminfo \
    || fail "MemTotal or SwapTotal missing from /proc/meminfo"
}
gib() { awk -v kib="$1" 'BEGIN { printf "%.1f", kib / 1048576 }'; }

have=$(total_kib)
need_kib=$(( need * 1048576 ))
if [ "$have" -ge "$need_kib" ]; then
  echo "signoff-memory: PASS $(gib "$have") GiB of memory and swap, at least $need"
  exit 0
fi

# Whole GiB that the machine lacks
missing=$(( (need_kib - have + 1048575) / 1048576 ))
short="$(gib "$have") GiB of memory and swap, the top needs $need"
[ "$add" = 1 ] || fail "$short; add $missing GiB of swap, or allow make to add it (SIGNOFF_ADD_SWAP=1)"
[ "$(id -u)" = 0 ] || fail "$short; adding $missing GiB of swap needs root"
if grep -q "^$file[[:space:]]" /proc/swaps; then
  fail "$short, with $file in use as swap already"
fi
# A file of an earlier run, whose swap ended with the machine's restart, is
# taken again when it is large enough
make_swap() {
  chmod 600 "$file" && mkswap "$file" > /dev/null && swapon "$file"
}
if [ -e "$file" ]; then
  size_kib=$(( $(stat -c %s "$file") / 1024 ))
  [ "$size_kib" -ge $(( missing * 1048576 )) ] \
    || fail "$short; $file is there already and holds less than $missing GiB"
  echo "signoff-memory: $short; taking $file again as swap"
  make_swap || fail "$short; the system refused $file as swap"
else
  folder=$(dirname "$file")
  mkdir -p "$folder"
  free_kib=$(df -k --output=avail "$folder" | tail -1 | tr -d ' ')
  [[ "$free_kib" =~ ^[0-9]+$ ]] || fail "$short; no free space read for $folder"
  if [ $(( free_kib / 1048576 )) -lt $(( missing + reserve )) ]; then
    fail "$short; $folder has $(gib "$free_kib") GiB free, less than $missing GiB of swap and $reserve GiB kept for the build"
  fi
  echo "signoff-memory: $short; adding $missing GiB of swap at $file"
  # A file that fallocate wrote is refused as swap on some file systems; one
  # written in full is not
  if ! { fallocate -l "${missing}G" "$file" && make_swap; }; then
    rm -f "$file"
    { dd if=/dev/zero of="$file" bs=1M count=$(( missing * 1024 )) status=none && make_swap; } \
      || { rm -f "$file"; fail "$short; the system refused $file as swap"; }
  fi
fi
grep -q "^$file[[:space:]]" /proc/swaps || fail "$file is not listed in /proc/swaps"

have=$(total_kib)
[ "$have" -ge "$need_kib" ] || fail "$(gib "$have") GiB of memory and swap after adding $file, the top needs $need"
echo "signoff-memory: PASS $(gib "$have") GiB of memory and swap with $file, at least $need (it stays in use; swapoff $file && rm $file removes it)"
