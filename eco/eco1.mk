# ECO 1 sources

ECO1_BUILD ?= build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_KEY = $(ECO1_SRC)/inputs.key

# Copy and patch only when the patches or the copied sources change. A hunk must apply exactly,
# without fuzz, or the target fails and leaves no key behind.
.PHONY: eco1-src eco1-inputs
eco1-src: $(ECO1_KEY)
eco1-inputs:

$(ECO1_KEY): eco1-inputs
	@key=$$( { sha256sum $(ECO1_PATCHES); \
	  find rtl tb model -name __pycache__ -prune -o -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; } \
	  | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO1_KEY) ] && [ "$$(cat $(ECO1_KEY))" = "$$key" ]; then \
	  echo "eco1-src: $(ECO1_SRC) is up to date"; exit 0; \
	fi; \
	echo "eco1-src: copying rtl, tb and model to $(ECO1_SRC)"; \
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) || exit 1; \
	tar cf - --exclude=__pycache__ rtl tb model | tar xf - -C $(ECO1_SRC) || exit 1; \
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-src: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -d $(ECO1_SRC) < $$patch || exit 1; \
	done; \
	echo $$key > $(ECO1_KEY)
