#!/usr/bin/env bash
# Tool check and package install
#
# Usage: install_tools.sh ci|full. The EDA tools come from /usr/local and are
# only checked; Debian packages are installed where missing.
set -euo pipefail

scope=${1:?usage: install_tools.sh ci|full}

# list the Debian packages of missing ordinary tools
packages=()
need() {
  command -v "$1" > /dev/null || packages+=("$2")
}
need make make
need python3 python3
need awk gawk
need sha256sum coreutils
need cmp diffutils
if [ "$scope" = full ]; then
  need rumur rumur
  need gcc gcc
fi

if [ ${#packages[@]} -ne 0 ]; then
  echo "tools: installing ${packages[*]}"
  if [ "$(id -u)" -eq 0 ]; then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${packages[@]}"
  else
    sudo apt-get update
    sudo DEBIAN_FRONTEND=noninteractive apt-get install -y "${packages[@]}"
  fi
fi

# check the EDA tools, which no package provides here
tools=(verilator yosys yosys-config nextpnr-ecp5 ecppack)
if [ "$scope" = full ]; then
  tools+=(iverilog vvp sby rumur)
fi
for tool in "${tools[@]}"; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed; the $scope run needs ${tools[*]} on PATH"
    exit 1
  fi
done
database=/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
if [ ! -f "$database" ]; then
  echo "tools: the Trellis database ($database) is missing"
  exit 1
fi
echo "tools: $(verilator --version), $(yosys -V | cut -d' ' -f1-2), $(nextpnr-ecp5 --version 2>&1 | head -1)"
