#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define LANES 8
#define WORDS 16
#define PORTS 4

struct request {
    int gap;
    int write;
    int mask;
    int tag;
    uint32_t addr[LANES];
    uint32_t data[LANES];
    int be[LANES];
};

struct burst {
    int write;
    uint32_t addr;
    uint32_t data[WORDS];
    uint64_t mask;
};

struct beat {
    int tag;
    int mask;
    int last;
    int whole;
    uint32_t data[LANES];
};

struct port_stream {
    struct request *request_list;
    int nrequest;
    struct burst *burst_list;
    int nburst;
    struct beat *beat;
    int nbeat;
};

struct written {
    uint32_t word;
    uint32_t value;
};

static const char *generator_line;
static const char *out_dir;

static void *grow(void *array, int count, size_t size)
{
    if ((count & (count - 1)) == 0) {
        size_t capacity = count ? (size_t)count * 2 : 16;
        array = realloc(array, capacity * size);
        if (!array) {
            fprintf(stderr, "amc_model: out of memory\n");
            exit(1);
        }
    }
    return array;
}

/* memory: word address to value, initial content from a hash of the word address */

uint32_t initial_word(uint32_t word)
{
    uint32_t x = word * 0x9E3779B1u;
    x ^= x >> 16;
    x *= 0x85EBCA6Bu;
    x ^= x >> 13;
    return x;
}

#define TABLE_BITS 20
#define TABLE_SIZE (1u << TABLE_BITS)

struct memory {
    uint32_t *key;
    uint32_t *value;
    int used;
};

static void memory_init(struct memory *m)
{
    m->key = calloc(TABLE_SIZE, sizeof(uint32_t));
    m->value = calloc(TABLE_SIZE, sizeof(uint32_t));
    m->used = 0;
    if (!m->key || !m->value) {
        fprintf(stderr, "amc_model: out of memory\n");
        exit(1);
    }
}

static void memory_free(struct memory *m)
{
    free(m->key);
    free(m->value);
}

static uint32_t *memory_slot(struct memory *m, uint32_t word, int create)
{
    uint32_t k = word + 1;
    uint32_t i = (word * 0x9E3779B1u) >> (32 - TABLE_BITS);
    while (m->key[i] && m->key[i] != k)
        i = (i + 1) & (TABLE_SIZE - 1);
    if (!m->key[i]) {
        if (!create)
            return NULL;
        if (++m->used > (int)(TABLE_SIZE / 2)) {
            fprintf(stderr, "amc_model: memory table full\n");
            exit(1);
        }
        m->key[i] = k;
        m->value[i] = initial_word(word);
    }
    return &m->value[i];
}

static uint32_t memory_read(struct memory *m, uint32_t word)
{
    uint32_t *slot = memory_slot(m, word, 0);
    return slot ? *slot : initial_word(word);
}

static void memory_write_byte(struct memory *m, uint32_t word, int byte, uint32_t value)
{
    uint32_t *slot = memory_slot(m, word, 1);
    *slot = (*slot & ~(0xFFu << (8 * byte))) | ((value & 0xFFu) << (8 * byte));
}

/* coalescing and return rules */

static uint32_t burst_of(uint32_t addr)
{
    return addr >> 6;
}

static int word_of(uint32_t addr)
{
    return (addr >> 2) & 15;
}

static struct written *written_list;
static int written_count;
static int collect_written;

static void execute(struct memory *m, struct port_stream *s, const struct request *r, int whole)
{
    uint32_t bursts[LANES];
    int count = 0;

    for (int l = 0; l < LANES; l++) {
        if (!(r->mask >> l & 1))
            continue;
        uint32_t b = burst_of(r->addr[l]);
        int seen = 0;
        for (int i = 0; i < count; i++)
            seen |= bursts[i] == b;
        if (!seen)
            bursts[count++] = b;
    }

    for (int i = 1; i < count; i++)
        for (int j = i; j > 0 && bursts[j - 1] > bursts[j]; j--) {
            uint32_t t = bursts[j];
            bursts[j] = bursts[j - 1];
            bursts[j - 1] = t;
        }

    /* empty read: one burst at lane 0's burst address, one empty beat */
    if (!r->write && count == 0) {
        s->burst_list = grow(s->burst_list, s->nburst, sizeof *s->burst_list);
        struct burst *o = &s->burst_list[s->nburst++];
        memset(o, 0, sizeof *o);
        o->addr = burst_of(r->addr[0]);
        s->beat = grow(s->beat, s->nbeat, sizeof *s->beat);
        struct beat *e = &s->beat[s->nbeat++];
        memset(e, 0, sizeof *e);
        e->tag = r->tag;
        e->last = 1;
        e->whole = whole;
        return;
    }

    for (int i = 0; i < count; i++) {
        s->burst_list = grow(s->burst_list, s->nburst, sizeof *s->burst_list);
        struct burst *o = &s->burst_list[s->nburst++];
        memset(o, 0, sizeof *o);
        o->write = r->write;
        o->addr = bursts[i];

        if (r->write) {
            /* ascending lane order, so the highest lane wins a byte */
            for (int l = 0; l < LANES; l++) {
                if (!(r->mask >> l & 1) || burst_of(r->addr[l]) != bursts[i])
                    continue;
                int w = word_of(r->addr[l]);
                for (int k = 0; k < 4; k++) {
                    if (!(r->be[l] >> k & 1))
                        continue;
                    o->mask |= 1ull << (4 * w + k);
                    o->data[w] = (o->data[w] & ~(0xFFu << (8 * k))) | (r->data[l] & (0xFFu << (8 * k)));
                }
            }
            for (int w = 0; w < WORDS; w++) {
                for (int k = 0; k < 4; k++)
                    if (o->mask >> (4 * w + k) & 1)
                        memory_write_byte(m, bursts[i] << 4 | w, k, o->data[w] >> (8 * k));
                if (collect_written && (o->mask >> (4 * w) & 15) == 15) {
                    written_list = grow(written_list, written_count, sizeof *written_list);
                    written_list[written_count].word = bursts[i] << 4 | w;
                    written_list[written_count].value = o->data[w];
                    written_count++;
                }
            }
            continue;
        }

        s->beat = grow(s->beat, s->nbeat, sizeof *s->beat);
        struct beat *e = &s->beat[s->nbeat++];
        memset(e, 0, sizeof *e);
        e->tag = r->tag;
        e->last = i == count - 1;
        e->whole = whole;
        for (int l = 0; l < LANES; l++) {
            if (!(r->mask >> l & 1) || burst_of(r->addr[l]) != bursts[i])
                continue;
            uint32_t word = bursts[i] << 4 | word_of(r->addr[l]);
            e->mask |= 1 << l;
            e->data[l] = whole ? word : memory_read(m, word);
        }
    }
}

/* vector files */

struct bits {
    uint32_t word[20];
    int width;
};

static void bits_clear(struct bits *v, int width)
{
    memset(v, 0, sizeof *v);
    v->width = width;
}

static void bits_put(struct bits *v, int position, int width, uint64_t value)
{
    for (int i = 0; i < width; i++)
        if (value >> i & 1)
            v->word[(position + i) / 32] |= 1u << ((position + i) % 32);
}

static void bits_print(FILE *f, const struct bits *v)
{
    int digits = (v->width + 3) / 4;
    int started = 0;
    for (int d = digits - 1; d >= 0; d--) {
        int nibble = 0;
        for (int i = 0; i < 4; i++) {
            int p = 4 * d + i;
            if (p < v->width && (v->word[p / 32] >> (p % 32) & 1))
                nibble |= 1 << i;
        }
        if (nibble || started || d == 0) {
            fputc("0123456789abcdef"[nibble], f);
            started = 1;
        }
    }
    fputc('\n', f);
}

static FILE *open_vector(const char *set, int port, const char *kind)
{
    char path[512];
    if (port < 0)
        snprintf(path, sizeof path, "%s/%s_%s.hex", out_dir, set, kind);
    else
        snprintf(path, sizeof path, "%s/%s_p%d_%s.hex", out_dir, set, port, kind);
    FILE *f = fopen(path, "w");
    if (!f) {
        perror(path);
        exit(1);
    }
    fprintf(f, "// generated by model/amc_model.c (%s), do not edit\n", generator_line);
    return f;
}

/*
 * request: [7:0] gap, [8] write, [11] present, [19:12] mask, [29:20] tag, [287:32] addr, [319:288] be,
 * [575:320] wdata
 * burst: [0] write, [3] present, [29:4] burst address, [95:32] byte mask, [607:96] data
 * beat: [9:0] tag, [17:10] mask, [18] last, [19] lane data are word addresses, [31] present, [287:32] data
 * written: [29:0] word address, [31] present, [63:32] value
 */
/* the bench reserves this many records of each kind for each port */
#define RECORDS_MAX 1024
#define WRITTEN_MAX 2048

static void write_stream(const char *set, int port, const struct port_stream *s)
{
    struct bits v;
    if (s->nrequest > RECORDS_MAX || s->nburst > RECORDS_MAX || s->nbeat > RECORDS_MAX) {
        fprintf(stderr, "amc_model: %s port %d has more than %d records\n", set, port, RECORDS_MAX);
        exit(1);
    }
    FILE *f = open_vector(set, port, "req");
    for (int i = 0; i < s->nrequest; i++) {
        const struct request *r = &s->request_list[i];
        bits_clear(&v, 576);
        bits_put(&v, 0, 8, r->gap);
        bits_put(&v, 8, 1, r->write);
        bits_put(&v, 11, 1, 1);
        bits_put(&v, 12, 8, r->mask);
        bits_put(&v, 20, 10, r->tag);
        for (int l = 0; l < LANES; l++) {
            bits_put(&v, 32 + 32 * l, 32, r->addr[l]);
            bits_put(&v, 288 + 4 * l, 4, r->be[l]);
            bits_put(&v, 320 + 32 * l, 32, r->data[l]);
        }
        bits_print(f, &v);
    }
    fclose(f);

    f = open_vector(set, port, "burst");
    for (int i = 0; i < s->nburst; i++) {
        const struct burst *b = &s->burst_list[i];
        bits_clear(&v, 608);
        bits_put(&v, 0, 1, b->write);
        bits_put(&v, 3, 1, 1);
        bits_put(&v, 4, 26, b->addr);
        bits_put(&v, 32, 64, b->mask);
        for (int w = 0; w < WORDS; w++) {
            uint32_t keep = 0;
            for (int k = 0; k < 4; k++)
                if (b->mask >> (4 * w + k) & 1)
                    keep |= 0xFFu << (8 * k);
            bits_put(&v, 96 + 32 * w, 32, b->data[w] & keep);
        }
        bits_print(f, &v);
    }
    fclose(f);

    f = open_vector(set, port, "beat");
    for (int i = 0; i < s->nbeat; i++) {
        const struct beat *e = &s->beat[i];
        bits_clear(&v, 288);
        bits_put(&v, 0, 10, e->tag);
        bits_put(&v, 10, 8, e->mask);
        bits_put(&v, 18, 1, e->last);
        bits_put(&v, 19, 1, e->whole);
        bits_put(&v, 31, 1, 1);
        for (int l = 0; l < LANES; l++)
            bits_put(&v, 32 + 32 * l, 32, e->data[l]);
        bits_print(f, &v);
    }
    fclose(f);
}

static void write_written(const char *set)
{
    struct bits v;
    if (written_count > WRITTEN_MAX) {
        fprintf(stderr, "amc_model: %s has more than %d written words\n", set, WRITTEN_MAX);
        exit(1);
    }
    FILE *f = open_vector(set, -1, "written");
    for (int i = 0; i < written_count; i++) {
        bits_clear(&v, 64);
        bits_put(&v, 0, 30, written_list[i].word);
        bits_put(&v, 31, 1, 1);
        bits_put(&v, 32, 32, written_list[i].value);
        bits_print(f, &v);
    }
    fclose(f);
}

/* stimulus */

static uint64_t rng_state;

static uint64_t rnd(void)
{
    uint64_t z = (rng_state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static int below(int n)
{
    return (int)(rnd() % (uint64_t)n);
}

static int chance(int percent)
{
    return below(100) < percent;
}

/* each set and port owns burst addresses set:6, port:4, offset:16 */
static uint32_t region(int set, int port)
{
    return (uint32_t)set << 20 | (uint32_t)port << 16;
}

static uint32_t lane_address(uint32_t burst, int word)
{
    return burst << 6 | (uint32_t)word << 2 | (uint32_t)below(4);
}

static struct request *add_request(struct port_stream *s)
{
    s->request_list = grow(s->request_list, s->nrequest, sizeof *s->request_list);
    struct request *r = &s->request_list[s->nrequest++];
    memset(r, 0, sizeof *r);
    r->tag = below(1024);
    for (int l = 0; l < LANES; l++)
        r->addr[l] = (uint32_t)rnd();
    return r;
}

static void random_data(struct request *r, int full_words)
{
    for (int l = 0; l < LANES; l++) {
        r->data[l] = (uint32_t)rnd();
        r->be[l] = full_words ? 15 : chance(40) ? 15 : below(16);
    }
}

/* all lanes of the request in one burst */
static void coalesced(struct request *r, uint32_t burst, int write)
{
    r->write = write;
    r->mask = 0xFF;
    for (int l = 0; l < LANES; l++)
        r->addr[l] = lane_address(burst, chance(20) ? below(WORDS) : (l * 2 + (int)(burst & 1)) % WORDS);
    if (write)
        random_data(r, 1);
}

/* lanes spread over up to `spread` bursts from a pool, with word and byte collisions */
static void scattered(struct request *r, uint32_t base, int pool, int spread, int write, int full_words)
{
    uint32_t chosen[4];
    int words[LANES];
    r->write = write;
    r->mask = chance(6) ? 0 : chance(30) ? 0xFF : below(256);
    for (int i = 0; i < spread; i++)
        chosen[i] = base + (uint32_t)below(pool);
    for (int l = 0; l < LANES; l++) {
        words[l] = l > 0 && chance(30) ? words[below(l)] : below(WORDS);
        r->addr[l] = lane_address(chosen[below(spread)], words[l]);
        if (!(r->mask >> l & 1) && chance(50))
            r->addr[l] = (uint32_t)rnd();
    }
    if (write)
        random_data(r, full_words);
}

static void mixed_port(struct port_stream *s, int set, int port, int count, int gap_percent, int tag_base)
{
    uint32_t base = region(set, port);
    for (int i = 0; i < count; i++) {
        struct request *r = add_request(s);
        int kind = below(10);
        if (kind < 3)
            coalesced(r, base + (uint32_t)below(24), chance(50));
        else
            scattered(r, base, 12, 1 + below(4), chance(45), 0);
        r->gap = chance(gap_percent) ? 1 + below(4) : 0;
        if (tag_base >= 0)
            r->tag = tag_base | (i & 0xFF);
    }
}

/* a body that gives the same bursts and beats every time it is repeated: reads only from bursts it never writes */
static void loop_port(struct port_stream *s, int set, int port, int count, int read_percent, int coalesced_percent)
{
    uint32_t base = region(set, port);
    for (int i = 0; i < count; i++) {
        struct request *r = add_request(s);
        int write = !chance(read_percent);
        uint32_t area = base + (write ? 0x100u : 0u);
        if (chance(coalesced_percent))
            coalesced(r, area + (uint32_t)below(64), write);
        else
            scattered(r, area, 16, 1 + below(3), write, 0);
        if (!write && r->mask == 0)
            r->addr[0] = lane_address(area + (uint32_t)below(16), below(WORDS));
    }
}

/* set driver */

static struct port_stream ports[PORTS];

static void reset_ports(void)
{
    for (int p = 0; p < PORTS; p++) {
        free(ports[p].request_list);
        free(ports[p].burst_list);
        free(ports[p].beat);
        memset(&ports[p], 0, sizeof ports[p]);
    }
}

static int same_beats(const struct port_stream *a, int from, int count)
{
    for (int i = 0; i < count; i++)
        if (memcmp(&a->beat[i], &a->beat[from + i], sizeof a->beat[i]))
            return 0;
    return 1;
}

/* run every port's requests in its own order; a loop body is run twice and must repeat exactly */
static void finish_set(const char *set, int loop, int whole)
{
    struct memory m;
    memory_init(&m);
    for (int p = 0; p < PORTS; p++) {
        struct port_stream *s = &ports[p];
        for (int i = 0; i < s->nrequest; i++)
            execute(&m, s, &s->request_list[i], whole);
        if (loop) {
            int beats = s->nbeat;
            struct port_stream again = *s;
            again.burst_list = NULL;
            again.nburst = 0;
            again.beat = NULL;
            again.nbeat = 0;
            for (int i = 0; i < beats; i++) {
                again.beat = grow(again.beat, again.nbeat, sizeof *again.beat);
                again.beat[again.nbeat++] = s->beat[i];
            }
            for (int i = 0; i < s->nrequest; i++)
                execute(&m, &again, &s->request_list[i], whole);
            if (!same_beats(&again, beats, beats)) {
                fprintf(stderr, "amc_model: %s port %d does not repeat\n", set, p);
                exit(1);
            }
            free(again.beat);
            free(again.burst_list);
        }
        write_stream(set, p, s);
    }
    memory_free(&m);
    if (collect_written)
        write_written(set);
    collect_written = 0;
    written_count = 0;
    reset_ports();
}

static void set_workload(void)
{
    rng_state = 101;
    for (int p = 0; p < PORTS; p++)
        loop_port(&ports[p], 1, p, 100, 50, 100);
    finish_set("workload", 1, 0);
}

static void set_latency(void)
{
    rng_state = 102;
    for (int p = 0; p < PORTS; p++) {
        uint32_t base = region(2, p);
        for (int i = 0; i < 24; i++) {
            struct request *r = add_request(&ports[p]);
            uint32_t burst = base + (uint32_t)below(32);
            if (i % 6 == 5) {
                r->mask = 0;
                r->addr[0] = lane_address(burst, below(WORDS));
            } else if (i % 6 == 2) {
                coalesced(r, burst, 1);
            } else {
                coalesced(r, burst, 0);
                r->mask = 1 + below(255);
            }
        }
    }
    finish_set("latency", 0, 0);
}

static void set_stream(void)
{
    rng_state = 103;
    uint32_t base = region(3, 0);
    for (int i = 0; i < 64; i++)
        coalesced(add_request(&ports[0]), base + (uint32_t)i, 0);
    finish_set("stream", 1, 0);
}

static void set_random(const char *set, int id, uint64_t seed, int count)
{
    rng_state = seed;
    for (int p = 0; p < PORTS; p++)
        mixed_port(&ports[p], id, p, count, 25, -1);
    finish_set(set, 0, 0);
}

static void set_rsp_stall(void)
{
    rng_state = 107;
    for (int p = 0; p < PORTS; p++)
        loop_port(&ports[p], 7, p, 100, 60, 50);
    finish_set("rsp_stall", 1, 0);
}

static void set_main_reset(void)
{
    rng_state = 108;
    for (int p = 0; p < PORTS; p++)
        mixed_port(&ports[p], 8, p, 300, 10, 0x100);
    finish_set("main_reset_a", 0, 0);
    for (int p = 0; p < PORTS; p++)
        mixed_port(&ports[p], 9, p, 100, 10, 0x200);
    finish_set("main_reset_b", 0, 0);
}

static void set_ring(void)
{
    rng_state = 111;
    for (int p = 0; p < PORTS; p++)
        mixed_port(&ports[p], 11, p, 40 + 10 * p, 20, -1);
    finish_set("ring_traffic", 0, 0);

    /* single-burst reads for the share tests */
    uint32_t base = region(12, 0);
    for (int i = 0; i < 120; i++) {
        struct request *r = add_request(&ports[0]);
        coalesced(r, base + (uint32_t)below(64), 0);
        r->mask = 1 + below(255);
    }
    finish_set("ring_share", 1, 0);

    /* counter bulk, repeated by the bench until every port counter passes bit 13 */
    rng_state = 112;
    for (int p = 0; p < PORTS; p++) {
        struct port_stream *s = &ports[p];
        uint32_t base = region(19, p);
        int reads = p == 3 ? 14 : 13;
        int writes = 13;
        int empties = p == 3 ? 13 : 14;
        int kinds[64];
        int n = 0;
        for (int i = 0; i < reads; i++)
            kinds[n++] = 0;
        for (int i = 0; i < writes; i++)
            kinds[n++] = 1;
        for (int i = 0; i < empties; i++)
            kinds[n++] = 2;
        for (int i = n - 1; i > 0; i--) {
            int j = below(i + 1);
            int t = kinds[i];
            kinds[i] = kinds[j];
            kinds[j] = t;
        }
        for (int i = 0; i < n; i++) {
            struct request *r = add_request(s);
            if (kinds[i] == 0) {
                coalesced(r, base + (uint32_t)below(64), 0);
            } else if (kinds[i] == 1) {
                coalesced(r, base + 0x100u + (uint32_t)below(64), 1);
            } else {
                r->write = 1;
                r->mask = 0;
                random_data(r, 0);
            }
        }
    }
    finish_set("ring_bulk", 1, 0);
}

/* directed: the cases of the collision table, one copy for each port */
static void table_port(struct port_stream *s, uint32_t base)
{
    struct request *r;
    uint32_t b = base;

    /* two lanes of one write on the same byte: the higher lane wins */
    r = add_request(s);
    r->write = 1;
    r->mask = 0x81;
    for (int l = 0; l < LANES; l++) {
        r->addr[l] = lane_address(b, 3);
        r->data[l] = 0x11111111u * (uint32_t)(l + 1);
        r->be[l] = 0x3;
    }
    r->be[7] = 0x1;
    r = add_request(s);
    r->mask = 0x01;
    r->addr[0] = lane_address(b, 3);

    /* same word, other bytes: both written by one burst */
    r = add_request(s);
    r->write = 1;
    r->mask = 0x06;
    r->addr[1] = lane_address(b + 1, 5);
    r->addr[2] = lane_address(b + 1, 5);
    r->data[1] = 0xAAAAAAAAu;
    r->data[2] = 0x55555555u;
    r->be[1] = 0x5;
    r->be[2] = 0xA;
    r = add_request(s);
    r->mask = 0x30;
    r->addr[4] = lane_address(b + 1, 5);
    r->addr[5] = lane_address(b + 1, 6);

    /* all lanes of a read on the same word */
    r = add_request(s);
    r->mask = 0xFF;
    for (int l = 0; l < LANES; l++)
        r->addr[l] = lane_address(b + 1, 5);

    /* eight lanes in eight bursts in descending order, write then read back */
    r = add_request(s);
    r->write = 1;
    r->mask = 0xFF;
    random_data(r, 1);
    for (int l = 0; l < LANES; l++)
        r->addr[l] = lane_address(b + 16 - 2 * (uint32_t)l, l);
    r = add_request(s);
    r->mask = 0xFF;
    for (int l = 0; l < LANES; l++)
        r->addr[l] = lane_address(b + 16 - 2 * (uint32_t)l, l);

    /* write after read of the same address: the read returns the old data */
    r = add_request(s);
    r->mask = 0x0F;
    for (int l = 0; l < 4; l++)
        r->addr[l] = lane_address(b + 20, l);
    r = add_request(s);
    r->write = 1;
    r->mask = 0x0F;
    random_data(r, 1);
    for (int l = 0; l < 4; l++)
        r->addr[l] = lane_address(b + 20, l);
    r = add_request(s);
    r->mask = 0x0F;
    for (int l = 0; l < 4; l++)
        r->addr[l] = lane_address(b + 20, l);

    /* a write burst whose byte mask is all zero, and an empty write */
    r = add_request(s);
    r->write = 1;
    r->mask = 0x24;
    r->addr[2] = lane_address(b + 21, 1);
    r->addr[5] = lane_address(b + 21, 9);
    r = add_request(s);
    r->write = 1;
    r->mask = 0;
    random_data(r, 1);
    r = add_request(s);
    r->mask = 0xFF;
    for (int l = 0; l < LANES; l++)
        r->addr[l] = lane_address(b + 21, 2 * l + 1);

    /* empty reads, alone and back to back, with lane 0 anywhere */
    for (int i = 0; i < 3; i++) {
        r = add_request(s);
        r->mask = 0;
    }
    r->addr[0] = lane_address(b + 22, 0);

    /* masked lanes carry junk that must be ignored */
    r = add_request(s);
    r->write = 1;
    r->mask = 0x10;
    random_data(r, 0);
    r->addr[4] = lane_address(b + 23, 7);
    r->be[4] = 0xF;
    r = add_request(s);
    r->mask = 0x10;
    r->addr[4] = lane_address(b + 23, 7);
}

/* read A over three bursts, empty read B, read C over two bursts, then empty reads and a write and read */
static void empty_between(struct port_stream *s, uint32_t base)
{
    struct request *r = add_request(s);
    r->mask = 0xFF;
    for (int l = 0; l < LANES; l++)
        r->addr[l] = lane_address(base + (uint32_t)(l % 3), below(WORDS));
    r = add_request(s);
    r->mask = 0;
    r->addr[0] = lane_address(base + 7, 0);
    r = add_request(s);
    r->mask = 0x3C;
    for (int l = 0; l < LANES; l++)
        r->addr[l] = lane_address(base + 8 + (uint32_t)(l & 1), below(WORDS));
    r = add_request(s);
    r->mask = 0;
    r = add_request(s);
    r->mask = 0;
    r = add_request(s);
    coalesced(r, base + 9, 1);
    r = add_request(s);
    coalesced(r, base + 9, 0);
}

static void set_directed(void)
{
    rng_state = 113;
    for (int p = 0; p < PORTS; p++)
        table_port(&ports[p], region(13, p));
    finish_set("directed_table", 0, 0);

    /* read R, write W, read again, to one burst of slice 0, behind a full return buffer */
    rng_state = 114;
    for (int p = 1; p <= 2; p++)
        for (int i = 0; i < 120; i++) {
            struct request *r = add_request(&ports[p]);
            coalesced(r, region(14, p) + (uint32_t)below(64), 0);
        }
    {
        uint32_t x = region(14, 0) + 5;
        struct request *r = add_request(&ports[0]);
        coalesced(r, x, 0);
        r = add_request(&ports[0]);
        coalesced(r, x, 1);
        r = add_request(&ports[0]);
        coalesced(r, x, 0);
        r = add_request(&ports[0]);
        scattered(r, x, 2, 2, 1, 0);
        r->mask = 0xFF;
        r = add_request(&ports[0]);
        coalesced(r, x + 1, 0);
    }
    for (int i = 0; i < 60; i++)
        coalesced(add_request(&ports[3]), region(14, 3) + (uint32_t)below(64), 1);
    finish_set("directed_full", 0, 0);

    /* empty read B between a three-burst read A and read C, behind reads that fill the share */
    rng_state = 115;
    for (int i = 0; i < 90; i++)
        coalesced(add_request(&ports[0]), region(15, 0) + 0x80u + (uint32_t)below(64), 0);
    empty_between(&ports[0], region(15, 0));
    finish_set("directed_empty", 0, 0);

    /* the same sequence with a share of one entry */
    rng_state = 116;
    for (int k = 0; k < 4; k++)
        empty_between(&ports[0], region(16, 0) + 0x20u * (uint32_t)k);
    finish_set("directed_share", 0, 0);

    /* arbitration: four saturated ports of fully coalesced writes */
    rng_state = 117;
    for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 64; i++)
            coalesced(add_request(&ports[p]), region(17, p) + (uint32_t)i, 1);
    finish_set("directed_rr", 0, 0);

    /* four ports on the same four bursts: only wholeness is checked */
    rng_state = 118;
    collect_written = 1;
    for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 60; i++) {
            struct request *r = add_request(&ports[p]);
            scattered(r, region(18, 0), 4, 1 + below(2), chance(50), 1);
            r->gap = chance(30) ? below(3) : 0;
        }
    finish_set("directed_xport", 0, 1);
}

int main(int argc, char **argv)
{
    if (argc != 3) {
        fprintf(stderr, "usage: amc_model OUTPUT_DIR COMMAND_TEXT\n");
        return 2;
    }
    out_dir = argv[1];
    generator_line = argv[2];

    set_workload();
    set_latency();
    set_stream();
    set_random("random_s1", 4, 1, 400);
    set_random("random_s2", 5, 2, 400);
    set_random("cmd_stall", 6, 106, 400);
    set_rsp_stall();
    set_main_reset();
    set_random("ring_reset", 10, 110, 300);
    set_ring();
    set_directed();
    return 0;
}
