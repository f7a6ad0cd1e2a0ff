#!/usr/bin/env bash
# Funchal-SDE release from a fresh clone
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}

fail() {
  echo "release: FAIL, $1"
  exit 1
}

version=${1:-}
[ -n "$version" ] || fail "no version given, as in make release VERSION=1.0"
tag=v$version
run=release-$version

# Release only committed work, once
[ -z "$(git status --porcelain --untracked-files=no)" ] || fail "the work tree has uncommitted changes"
! git rev-parse -q --verify "refs/tags/$tag" > /dev/null || fail "tag $tag exists"
commit=$(git rev-parse HEAD)

# Clone the commit beside this checkout, so that sign-off's lock check finds the same surroundings, into
# a folder of its own whose build folder starts empty
clone=${RELEASE_DIR:-$(dirname "$PWD")/funchal-$run}
[ ! -e "$clone" ] || fail "$clone exists"
git clone -q --no-local . "$clone" || fail "git clone"
git -C "$clone" checkout -q "$commit" || fail "checkout of $commit"
echo "release: $tag from commit $commit in $clone"

# Build and sign off every stage, then the hand-off of its final database
(cd "$clone" && make signoff) || fail "make signoff, see $clone/build"
(cd "$clone" && make -k handoff RUN="$run" IR_DIR=build/signoff/funchal/ir) || fail "make handoff, see $clone/build/flow/views"

# Sign off with the release bars
echo "release: signoff run signoff/funchal.toml --release"
(cd "$clone" && signoff run signoff/funchal.toml --release -j "$jobs" --out build/signoff-release) \
  > "$clone/build/signoff_release.log" 2>&1 || fail "sign-off with the release bars, see $clone/build/signoff_release.log"

git tag -a "$tag" -m "Funchal-SDE $version: commit $commit, signed off with the release bars; views in $clone/build/flow/views" "$commit" \
  || fail "git tag"
echo "release: PASS, tag $tag on $commit"
