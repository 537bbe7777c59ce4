# Shared lines of the bad-input tests, sourced from the repository's top folder once the caller
# has set test_name: a fresh work folder TESTS_OUT/$test_name (the level's build folder's tests/,
# which make sets; build/tests otherwise), fail, and expect (a line matching a pattern in a file).
work=${TESTS_OUT:-build/tests}/$test_name
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "$test_name: $1"
  exit 1
}

expect() {
  grep -q "$1" "$2" || fail "no line matching '$1' in $2"
}
